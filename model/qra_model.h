/* Bit-exact reference model of the QR array */
#ifndef QRA_MODEL_H
#define QRA_MODEL_H

#include <stdint.h>

#define QRA_COLUMNS 48
#define QRA_MAX_PRIOR 48
#define QRA_MAX_FACTOR 32
#define QRA_MAX_ROWS (QRA_MAX_PRIOR + QRA_MAX_FACTOR)
#define QRA_STAGES 16

/* 1/K of 16 micro-rotations, 16 fraction bits */
#define QRA_GAIN 39797

/* internal format Q5.13 in 19 bits */
#define QRA_INTERNAL_MAX ((1 << 18) - 1)
#define QRA_INTERNAL_MIN (-(1 << 18))

/* stream beat fields */
#define QRA_KIND_ROW 0
#define QRA_KIND_MARKER 1
#define QRA_KIND_FORWARD 2
#define QRA_BEAT_LAST (1u << 16)
#define QRA_BEAT_FIRST (1u << 17)
#define QRA_BEAT_KIND_SHIFT 18

struct qra_stats {
    long gain_saturations;
    long negate_saturations;
    long full_scale_negative_loads;
};

extern struct qra_stats qra_stats;

/* element arithmetic */
int32_t qra_internal(int16_t element);
int16_t qra_compensate(int32_t value);
int16_t qra_vector(int16_t diagonal, int16_t pivot, uint16_t *directions);
void qra_rotate(int16_t *stored, int16_t *incoming, uint16_t directions);

/* CORDIC results ahead of the gain */
int32_t qra_vector_cordic(int16_t diagonal, int16_t pivot, uint16_t *directions);
void qra_rotate_cordic(int16_t stored, int16_t incoming, uint16_t directions, int32_t *stored_result,
                       int32_t *incoming_result);

/* row operations of one tile */
void qra_load_row(int16_t *stored, const int16_t *row, int length);
void qra_rotate_row(int16_t *stored, const int16_t *row, int length, int16_t *sent);

/* whole update, in place on the slots */
void qra_update(int16_t slots[QRA_MAX_ROWS][QRA_COLUMNS], int rows);
int16_t qra_prior_element(int16_t slots[QRA_MAX_ROWS][QRA_COLUMNS], int rows, int row, int column);

/* tile stream */
uint32_t qra_beat(int kind, int first, int last, int16_t data);
int qra_tile_run(const uint32_t *input, int input_beats, uint32_t *output, int output_capacity);

#endif
