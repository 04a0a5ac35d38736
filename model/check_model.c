/* Check of the model arithmetic against double precision */
#include "qra_model.h"

#include <math.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#define SAMPLES 1000000
#define ELEMENT_LIMIT 5.0
#define ANGLE_LIMIT 3.0
#define SLOPE_LIMIT 1.0e-5
#define OFFSET_LIMIT 1.5
#define ENERGY_LIMIT 2.0e-5
#define UPDATE_LIMIT 2.0e-2
#define CHAIN_BEATS 8192

static int passes;
static int failures;

static uint32_t state = 0x2545f491u;

static uint32_t next_random(void)
{
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
}

static int16_t random_element(void)
{
    return (int16_t)(next_random() >> 16);
}

static double clip(double value)
{
    if (value > INT16_MAX)
        return INT16_MAX;
    if (value < INT16_MIN)
        return INT16_MIN;
    return value;
}

static void report(const char *name, int passed, const char *format, double value)
{
    printf("%-28s %s  ", name, passed ? "pass" : "FAIL");
    printf(format, value);
    printf("\n");
    if (passed)
        passes++;
    else
        failures++;
}

/* gain and rounding, every 19-bit value */
static void check_compensate(void)
{
    long mismatches = 0;

    for (int32_t v = QRA_INTERNAL_MIN; v <= QRA_INTERNAL_MAX; v++) {
        double expected = clip((double)lround(v * 0.607252935 * 65536.0 / 131072.0));
        double exact_gain = clip((double)lround((double)v * QRA_GAIN / 131072.0));

        if (qra_compensate(v) != exact_gain)
            mismatches++;
        if (fabs(qra_compensate(v) - expected) > 1.0)
            mismatches++;
    }
    report("compensate, all inputs", mismatches == 0, "%.0f mismatches", (double)mismatches);
}

/* random pair, with small vectors on every second draw */
static void random_pair(int n, int16_t *diagonal, int16_t *pivot)
{
    *diagonal = (int16_t)(random_element() & 0x7fff);
    *pivot = random_element();
    if (n & 1) {
        *diagonal = (int16_t)(*diagonal >> (next_random() % 15));
        *pivot = (int16_t)(*pivot >> (next_random() % 15));
    }
}

/* new diagonal against hypot */
static void check_vector(void)
{
    double worst = 0.0;
    double count = 0.0;
    double sum_exact = 0.0;
    double sum_result = 0.0;
    double sum_square = 0.0;
    double sum_product = 0.0;

    for (int n = 0; n < SAMPLES; n++) {
        int16_t diagonal;
        int16_t pivot;
        uint16_t directions;

        random_pair(n, &diagonal, &pivot);
        double exact = hypot(diagonal, pivot);
        double result = qra_vector(diagonal, pivot, &directions);
        double error = fabs(result - clip(exact));

        if (error > worst)
            worst = error;
        if (exact < INT16_MAX && !(n & 1)) {
            count += 1.0;
            sum_exact += exact;
            sum_result += result;
            sum_square += exact * exact;
            sum_product += exact * result;
        }
    }

    double slope = (count * sum_product - sum_exact * sum_result)
                 / (count * sum_square - sum_exact * sum_exact);
    double offset = (sum_result - slope * sum_exact) / count;
    uint16_t directions;
    int zero = qra_vector(0, 0, &directions);

    report("vector, worst error (LSB)", worst <= ELEMENT_LIMIT, "%.3f", worst);
    report("vector, gain slope - 1", fabs(slope - 1.0) < SLOPE_LIMIT, "%.3e", slope - 1.0);
    report("vector, offset (LSB)", fabs(offset) < OFFSET_LIMIT, "%.3f", offset);
    report("vector, zero pair", zero == 0, "%.0f", (double)zero);
}

/* rotation against the exact angle */
static void check_rotate(void)
{
    double worst = 0.0;
    double worst_residue = 0.0;
    double energy_in = 0.0;
    double energy_out = 0.0;
    long mismatches = 0;

    for (int n = 0; n < SAMPLES; n++) {
        int16_t diagonal;
        int16_t pivot;
        int16_t a = random_element();
        int16_t b = random_element();
        uint16_t directions;

        random_pair(n, &diagonal, &pivot);
        int16_t new_diagonal = qra_vector(diagonal, pivot, &directions);
        double length = hypot(diagonal, pivot);
        double angle = atan2(pivot, diagonal);
        double exact_a = cos(angle) * a + sin(angle) * b;
        double exact_b = cos(angle) * b - sin(angle) * a;
        int16_t rotated_a = a;
        int16_t rotated_b = b;

        qra_rotate(&rotated_a, &rotated_b, directions);

        /* The angle is only as fine as the pivot residue of the vectoring
           allows, so the bound grows as the pair (d, p) gets shorter. */
        if (length > 0.0) {
            double bound = ELEMENT_LIMIT + ANGLE_LIMIT * hypot(a, b) / length;
            double error = fmax(fabs(rotated_a - clip(exact_a)), fabs(rotated_b - clip(exact_b)));
            if (error / bound > worst)
                worst = error / bound;
        }

        if (hypot(a, b) < INT16_MAX - ELEMENT_LIMIT) {
            energy_in += (double)a * a + (double)b * b;
            energy_out += (double)rotated_a * rotated_a + (double)rotated_b * rotated_b;
        }

        /* the pivot column through the rotation cell */
        int16_t pair_a = diagonal;
        int16_t pair_b = pivot;
        qra_rotate(&pair_a, &pair_b, directions);
        if (pair_a != new_diagonal)
            mismatches++;
        if (abs(pair_b) > worst_residue)
            worst_residue = abs(pair_b);
    }

    report("rotate, error / bound", worst <= 1.0, "%.3f", worst);
    report("rotate, energy ratio - 1", fabs(energy_out / energy_in - 1.0) < ENERGY_LIMIT,
           "%.3e", energy_out / energy_in - 1.0);
    report("rotate, pivot residue (LSB)", worst_residue <= ELEMENT_LIMIT, "%.3f", worst_residue);
    report("rotate, diagonal agrees", mismatches == 0, "%.0f mismatches", (double)mismatches);
}

/* known answers worked out by hand */
static void check_known(void)
{
    uint16_t directions;
    int16_t a = 0;
    int16_t b = -1;

    /* A pivot of -1 LSB against a zero diagonal gives a diagonal of 5 LSB,
       because the floor of a small negative y shifted down stays -1 and
       x gains one internal LSB in each of stages 2 to 15 (x ends at 17). */
    int16_t diagonal = qra_vector(0, -1, &directions);
    report("known, vector(0, -1)", diagonal == 5 && directions == 0, "%.0f", (double)diagonal);

    qra_rotate(&a, &b, 0x0000);
    report("known, rotate(0, -1)", a == 5 && b == 0, "%.0f", (double)a);

    /* gain, rounding and saturation (3 * 39797 / 2^17 = 0.91) */
    report("known, compensate", qra_compensate(QRA_INTERNAL_MAX) == INT16_MAX
           && qra_compensate(QRA_INTERNAL_MIN) == INT16_MIN
           && qra_compensate(-3) == -1 && qra_compensate(3) == 1 && qra_compensate(1) == 0,
           "%.0f", 0.0);
}

/* load negation */
static void check_load(void)
{
    int16_t row[4] = { INT16_MIN, INT16_MAX, -1, 0 };
    int16_t stored[4];
    int16_t expected[4] = { INT16_MAX, -INT16_MAX, 1, 0 };

    qra_load_row(stored, row, 4);
    report("load, negation", memcmp(stored, expected, sizeof stored) == 0, "%.0f", 0.0);
}

/* R'R = A'A over a full update */
static void check_update(void)
{
    static int16_t slots[QRA_MAX_ROWS][QRA_COLUMNS];
    static double before[QRA_COLUMNS][QRA_COLUMNS];
    double difference = 0.0;
    double norm = 0.0;
    int negative_diagonals = 0;

    for (int r = 0; r < QRA_MAX_ROWS; r++)
        for (int j = 0; j < QRA_COLUMNS; j++)
            slots[r][j] = (int16_t)((int)(next_random() >> 20) - 2048);

    for (int i = 0; i < QRA_COLUMNS; i++)
        for (int j = 0; j < QRA_COLUMNS; j++) {
            before[i][j] = 0.0;
            for (int r = 0; r < QRA_MAX_ROWS; r++)
                before[i][j] += (double)slots[r][i] * slots[r][j];
        }

    qra_update(slots, QRA_MAX_ROWS);

    for (int i = 0; i < QRA_COLUMNS; i++)
        for (int j = 0; j < QRA_COLUMNS; j++) {
            double after = 0.0;
            for (int r = 0; r < QRA_COLUMNS; r++)
                after += (double)qra_prior_element(slots, QRA_MAX_ROWS, r, i)
                       * qra_prior_element(slots, QRA_MAX_ROWS, r, j);
            difference += (after - before[i][j]) * (after - before[i][j]);
            norm += before[i][j] * before[i][j];
        }

    for (int r = 0; r < QRA_COLUMNS; r++)
        if (qra_prior_element(slots, QRA_MAX_ROWS, r, r) < 0)
            negative_diagonals++;

    report("update, R'R vs A'A", sqrt(difference / norm) < UPDATE_LIMIT, "%.3e", sqrt(difference / norm));
    report("update, diagonal signs", negative_diagonals == 0, "%.0f negative", (double)negative_diagonals);
}

/* the same update through a chain of tile models, in passes */
static void chain_update(int16_t slots[QRA_MAX_ROWS][QRA_COLUMNS], int rows, int tiles)
{
    static uint32_t stream[2][CHAIN_BEATS];
    int columns = rows < QRA_COLUMNS ? rows : QRA_COLUMNS;

    for (int first = 0; first < columns; first += tiles) {
        int count = 0;
        int current = 0;

        for (int s = first; s < rows; s++)
            for (int j = first; j < QRA_COLUMNS; j++)
                stream[0][count++] = qra_beat(QRA_KIND_ROW, j == first, j == QRA_COLUMNS - 1, slots[s][j]);
        stream[0][count++] = qra_beat(QRA_KIND_MARKER, 1, 1, 0);

        for (int k = 0; k < tiles; k++) {
            count = qra_tile_run(stream[current], count, stream[!current], CHAIN_BEATS);
            current = !current;
        }

        /* rotated rows, then R rows, then the marker */
        int slot = first + tiles;
        int column = first;
        int position = 0;
        for (int i = 0; i < count; i++) {
            uint32_t beat = stream[current][i];
            int kind = (int)(beat >> QRA_BEAT_KIND_SHIFT);
            int16_t data = (int16_t)(beat & 0xffff);

            if (kind == QRA_KIND_MARKER)
                break;
            if (kind == QRA_KIND_ROW && slot < rows && first + tiles + position < QRA_COLUMNS)
                slots[slot][first + tiles + position] = data;
            else if (kind == QRA_KIND_FORWARD && column < columns && column + position < QRA_COLUMNS)
                slots[column][column + position] = data;
            else {
                fprintf(stderr, "check_model: chain output does not fit the slots\n");
                exit(1);
            }
            position++;
            if (beat & QRA_BEAT_LAST) {
                position = 0;
                if (kind == QRA_KIND_ROW)
                    slot++;
                else
                    column++;
            }
        }
    }
}

static void check_chain(int rows, int tiles)
{
    static int16_t sweep[QRA_MAX_ROWS][QRA_COLUMNS];
    static int16_t chain[QRA_MAX_ROWS][QRA_COLUMNS];
    char name[64];
    long mismatches = 0;

    for (int r = 0; r < QRA_MAX_ROWS; r++)
        for (int j = 0; j < QRA_COLUMNS; j++)
            sweep[r][j] = random_element();
    memcpy(chain, sweep, sizeof chain);

    qra_update(sweep, rows);
    chain_update(chain, rows, tiles);

    for (int r = 0; r < QRA_COLUMNS; r++)
        for (int j = 0; j < QRA_COLUMNS; j++)
            if (qra_prior_element(sweep, rows, r, j) != qra_prior_element(chain, rows, r, j))
                mismatches++;

    snprintf(name, sizeof name, "chain, N=%d, %d tiles", rows, tiles);
    report(name, mismatches == 0, "%.0f mismatches", (double)mismatches);
}

int main(void)
{
    check_compensate();
    check_vector();
    check_rotate();
    check_known();
    check_load();
    check_update();
    check_chain(80, 6);
    check_chain(80, 5);
    check_chain(80, 4);
    check_chain(43, 6);
    check_chain(7, 6);
    check_chain(1, 4);

    printf("check_model: %d passed, %d failed\n", passes, failures);
    if (failures)
        return 1;
    return 0;
}
