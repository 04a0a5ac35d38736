/* Bit-exact reference model of the QR array */
#include "qra_model.h"

#include <stdio.h>
#include <stdlib.h>
#include <string.h>

struct qra_stats qra_stats;

static void fail(const char *message)
{
    fprintf(stderr, "qra_model: %s\n", message);
    abort();
}

static int32_t checked(int32_t value)
{
    if (value > QRA_INTERNAL_MAX || value < QRA_INTERNAL_MIN)
        fail("internal value leaves 19 bits");
    return value;
}

/* floor(value / 2^count), as the arithmetic shift of the hardware */
static int32_t shift_down(int32_t value, int count)
{
    if (value >= 0)
        return value >> count;
    return -((-value - 1) >> count) - 1;
}

int32_t qra_internal(int16_t element)
{
    return (int32_t)element * 2;
}

int16_t qra_compensate(int32_t value)
{
    int64_t product = (int64_t)checked(value) * QRA_GAIN;
    int64_t magnitude = product < 0 ? -product : product;
    int64_t rounded = (magnitude + (1 << 16)) >> 17;

    if (product < 0)
        rounded = -rounded;

    if (rounded > INT16_MAX) {
        qra_stats.gain_saturations++;
        return INT16_MAX;
    }
    if (rounded < INT16_MIN) {
        qra_stats.gain_saturations++;
        return INT16_MIN;
    }
    return (int16_t)rounded;
}

int32_t qra_vector_cordic(int16_t diagonal, int16_t pivot, uint16_t *directions)
{
    int32_t x = qra_internal(diagonal);
    int32_t y = qra_internal(pivot);
    uint16_t bits = 0;

    for (int i = 0; i < QRA_STAGES; i++) {
        int32_t x_next;
        int32_t y_next;

        if (y >= 0) {
            bits |= (uint16_t)(1u << i);
            x_next = x + shift_down(y, i);
            y_next = y - shift_down(x, i);
        } else {
            x_next = x - shift_down(y, i);
            y_next = y + shift_down(x, i);
        }
        x = checked(x_next);
        y = checked(y_next);
    }

    *directions = bits;
    return x;
}

int16_t qra_vector(int16_t diagonal, int16_t pivot, uint16_t *directions)
{
    return qra_compensate(qra_vector_cordic(diagonal, pivot, directions));
}

void qra_rotate_cordic(int16_t stored, int16_t incoming, uint16_t directions, int32_t *stored_result,
                       int32_t *incoming_result)
{
    int32_t a = qra_internal(stored);
    int32_t b = qra_internal(incoming);

    for (int i = 0; i < QRA_STAGES; i++) {
        int32_t a_next;
        int32_t b_next;

        if (directions & (1u << i)) {
            a_next = a + shift_down(b, i);
            b_next = b - shift_down(a, i);
        } else {
            a_next = a - shift_down(b, i);
            b_next = b + shift_down(a, i);
        }
        a = checked(a_next);
        b = checked(b_next);
    }

    *stored_result = a;
    *incoming_result = b;
}

void qra_rotate(int16_t *stored, int16_t *incoming, uint16_t directions)
{
    int32_t a;
    int32_t b;

    qra_rotate_cordic(*stored, *incoming, directions, &a, &b);
    *stored = qra_compensate(a);
    *incoming = qra_compensate(b);
}

void qra_load_row(int16_t *stored, const int16_t *row, int length)
{
    if (row[0] >= 0) {
        memcpy(stored, row, (size_t)length * sizeof *row);
        return;
    }

    if (row[0] == INT16_MIN)
        qra_stats.full_scale_negative_loads++;

    for (int j = 0; j < length; j++) {
        if (row[j] == INT16_MIN) {
            qra_stats.negate_saturations++;
            stored[j] = INT16_MAX;
        } else {
            stored[j] = (int16_t)-row[j];
        }
    }
}

void qra_rotate_row(int16_t *stored, const int16_t *row, int length, int16_t *sent)
{
    uint16_t directions;

    stored[0] = qra_vector(stored[0], row[0], &directions);

    for (int j = 1; j < length; j++) {
        int16_t element = row[j];

        qra_rotate(&stored[j], &element, directions);
        sent[j - 1] = element;
    }
}

void qra_update(int16_t slots[QRA_MAX_ROWS][QRA_COLUMNS], int rows)
{
    int columns = rows < QRA_COLUMNS ? rows : QRA_COLUMNS;

    if (rows < 1 || rows > QRA_MAX_ROWS)
        fail("row count out of range");

    for (int c = 0; c < columns; c++) {
        int length = QRA_COLUMNS - c;
        int16_t stored[QRA_COLUMNS];
        int16_t sent[QRA_COLUMNS];

        qra_load_row(stored, &slots[c][c], length);

        for (int s = c + 1; s < rows; s++) {
            qra_rotate_row(stored, &slots[s][c], length, sent);
            memcpy(&slots[s][c + 1], sent, (size_t)(length - 1) * sizeof *sent);
        }

        memcpy(&slots[c][c], stored, (size_t)length * sizeof *stored);
    }
}

int16_t qra_prior_element(int16_t slots[QRA_MAX_ROWS][QRA_COLUMNS], int rows, int row, int column)
{
    int columns = rows < QRA_COLUMNS ? rows : QRA_COLUMNS;

    if (row < columns && column >= row)
        return slots[row][column];
    return 0;
}

uint32_t qra_beat(int kind, int first, int last, int16_t data)
{
    return ((uint32_t)kind << QRA_BEAT_KIND_SHIFT)
         | (first ? QRA_BEAT_FIRST : 0)
         | (last ? QRA_BEAT_LAST : 0)
         | (uint16_t)data;
}

static void emit(uint32_t *output, int *count, int capacity, uint32_t beat)
{
    if (*count >= capacity)
        fail("tile output overflows its buffer");
    output[(*count)++] = beat;
}

int qra_tile_run(const uint32_t *input, int input_beats, uint32_t *output, int output_capacity)
{
    int16_t stored[QRA_COLUMNS];
    int16_t row[QRA_COLUMNS];
    int16_t sent[QRA_COLUMNS];
    int loaded = 0;
    int length = 0;
    int count = 0;
    int i = 0;

    while (i < input_beats) {
        uint32_t beat = input[i];
        int kind = (int)(beat >> QRA_BEAT_KIND_SHIFT);

        if (kind == QRA_KIND_FORWARD) {
            emit(output, &count, output_capacity, beat);
            i++;
            continue;
        }

        /* unload marker */
        if (kind == QRA_KIND_MARKER) {
            if (beat != qra_beat(QRA_KIND_MARKER, 1, 1, 0))
                fail("malformed marker");
            if (loaded) {
                for (int j = 0; j < length; j++)
                    emit(output, &count, output_capacity,
                         qra_beat(QRA_KIND_FORWARD, j == 0, j == length - 1, stored[j]));
            }
            loaded = 0;
            emit(output, &count, output_capacity, beat);
            i++;
            continue;
        }

        if (kind != QRA_KIND_ROW || !(beat & QRA_BEAT_FIRST))
            fail("stream beat outside a row");

        /* gather one row */
        int elements = 0;
        for (;;) {
            if (i >= input_beats || elements >= QRA_COLUMNS)
                fail("row without its last beat");
            beat = input[i++];
            if ((beat >> QRA_BEAT_KIND_SHIFT) != QRA_KIND_ROW)
                fail("row interrupted by another kind");
            if (elements > 0 && (beat & QRA_BEAT_FIRST))
                fail("first flag inside a row");
            row[elements++] = (int16_t)(beat & 0xffff);
            if (beat & QRA_BEAT_LAST)
                break;
        }

        if (!loaded) {
            qra_load_row(stored, row, elements);
            length = elements;
            loaded = 1;
            continue;
        }

        if (elements != length)
            fail("rotated row length differs from the stored row");
        qra_rotate_row(stored, row, length, sent);
        for (int j = 0; j < length - 1; j++)
            emit(output, &count, output_capacity,
                 qra_beat(QRA_KIND_ROW, j == 0, j == length - 2, sent[j]));
    }

    return count;
}
