/* Transaction-level model of the instance transform unit */
#include <string.h>

#include "fp32.h"
#include "itu_model.h"

#define SIGN_BIT 0x80000000u

static uint32_t fma_plain(uint32_t a, uint32_t b, uint32_t c)
{
    return fp32_fma(a, b, c, 0, 0);
}

static int is_nan(uint32_t x)
{
    return (x & 0x7FFFFFFFu) > 0x7F800000u;
}

/* Ordering of binary32 values that are not NaN */
static int less_equal(uint32_t x, uint32_t y)
{
    float fx = fp32_to_float(x);
    float fy = fp32_to_float(y);
    return fx <= fy;
}

/* memories */

void itu_reset_memories(struct itu_model *model)
{
    memset(model, 0, sizeof *model);
}

void itu_key_write(struct itu_model *model, unsigned key_addr, const uint32_t key_data[4])
{
    unsigned row = ITU_KEY_ROW(key_addr);
    unsigned index = ITU_KEY_INDEX(key_addr);

    if (row == ITU_DESCRIPTOR_ROW) {
        memcpy(model->descriptor[index & 0xFFu], key_data, 16);
        model->descriptor_written[index & 0xFFu] = 1;
    } else {
        memcpy(model->keyframe[row][index], key_data, 16);
        model->keyframe_written[row][index] = 1;
    }
}

/* feeder */

void itu_time_map(const struct itu_model *model, unsigned slot, uint32_t time, struct itu_time_map *map)
{
    const uint32_t *descriptor = model->descriptor[slot];
    unsigned count = descriptor[2] & 0x3FFu;
    unsigned base = (descriptor[2] >> 10) & 0x1FFu;

    if (count == 0)
        count = 1;
    if (count > ITU_KEYFRAMES)
        count = ITU_KEYFRAMES;

    map->scale = descriptor[0];
    map->offset = descriptor[1];
    map->count = count;
    map->base = base;
    map->u = fma_plain(time, map->scale, map->offset);

    uint32_t last = fp32_from_float((float)(count - 1));

    if (is_nan(map->u) || count == 1 || less_equal(map->u, 0)) {
        map->index = 0;
        map->w = 0;
    } else if (less_equal(last, map->u)) {
        map->index = count - 2;
        map->w = FP32_ONE;
    } else {
        float u = fp32_to_float(map->u);
        float whole = (float)(unsigned)u;
        map->index = (unsigned)u;
        map->w = fp32_from_float(u - whole);
    }

    map->key_a = (base + map->index) % ITU_KEYFRAMES;
    map->key_b = count == 1 ? map->key_a : (map->key_a + 1) % ITU_KEYFRAMES;
}

void itu_feed(struct itu_model *model, const uint32_t ray_in[ITU_RAY_WORDS], uint32_t record[ITU_RECORD_WORDS])
{
    unsigned slot = ray_in[ITU_RAY_ID] & 0xFFu;
    uint32_t tag = ray_in[ITU_RAY_ID] >> 8;
    struct itu_time_map map;

    itu_time_map(model, slot, ray_in[ITU_RAY_TIME], &map);
    if (!model->descriptor_written[slot])
        model->read_unwritten = 1;

    record[ITU_REC_W] = map.w;
    record[ITU_REC_TAG] = tag;

    for (unsigned k = 0; k < 12; k++) {
        unsigned row = k / 4;
        unsigned column = k % 4;
        record[ITU_REC_PAIRS + 2 * k] = model->keyframe[row][map.key_a][column];
        record[ITU_REC_PAIRS + 2 * k + 1] = model->keyframe[row][map.key_b][column];
    }
    for (unsigned row = 0; row < ITU_ROWS; row++) {
        if (!model->keyframe_written[row][map.key_a] || !model->keyframe_written[row][map.key_b])
            model->read_unwritten = 1;
    }

    for (unsigned i = 0; i < 3; i++) {
        record[ITU_REC_ORIGIN + i] = ray_in[ITU_RAY_ORIGIN + i];
        record[ITU_REC_DIRECTION + i] = ray_in[ITU_RAY_DIRECTION + i];
    }
}

/* tile */

/* SEED[i] = min(255, round half up of 256 * (255 - 2i) / (257 + 2i)) */
unsigned itu_seed(unsigned index)
{
    unsigned numerator = 256u * (255u - 2u * index);
    unsigned denominator = 257u + 2u * index;
    unsigned seed = (2u * numerator + denominator) / (2u * denominator);

    return seed > 255u ? 255u : seed;
}

uint32_t itu_reciprocal_seed(uint32_t det)
{
    uint32_t sign = det & SIGN_BIT;
    unsigned exponent = (det >> 23) & 0xFFu;
    unsigned index = (det >> 16) & 0x7Fu;

    if (exponent > 252)
        return 0;
    return sign | ((253u - exponent) << 23) | (itu_seed(index) << 15);
}

void itu_tile(const uint32_t record[ITU_RECORD_WORDS], uint32_t beats[8], struct itu_tile_trace *trace)
{
    struct itu_tile_trace local;
    struct itu_tile_trace *t = trace ? trace : &local;
    uint32_t w = record[ITU_REC_W];
    uint32_t m[12];
    int ops = 0;

    /* interpolation */
    for (unsigned k = 0; k < 12; k++) {
        uint32_t a = record[ITU_REC_PAIRS + 2 * k];
        uint32_t b = record[ITU_REC_PAIRS + 2 * k + 1];
        uint32_t partial = fp32_fma(w, a, a, 1, 0);
        m[k] = fp32_fma(w, b, partial, 0, 0);
        ops += 2;
    }

#define L(r, c) m[4 * (r) + (c)]
#define T(r) m[4 * (r) + 3]

    /* cofactors, x*y - z*v */
    static const unsigned terms[9][4][2] = {
        {{1, 1}, {2, 2}, {1, 2}, {2, 1}},
        {{1, 2}, {2, 0}, {1, 0}, {2, 2}},
        {{1, 0}, {2, 1}, {1, 1}, {2, 0}},
        {{0, 2}, {2, 1}, {0, 1}, {2, 2}},
        {{0, 0}, {2, 2}, {0, 2}, {2, 0}},
        {{0, 1}, {2, 0}, {0, 0}, {2, 1}},
        {{0, 1}, {1, 2}, {0, 2}, {1, 1}},
        {{0, 2}, {1, 0}, {0, 0}, {1, 2}},
        {{0, 0}, {1, 1}, {0, 1}, {1, 0}},
    };
    uint32_t cofactor[3][3];
    for (unsigned n = 0; n < 9; n++) {
        const unsigned (*e)[2] = terms[n];
        uint32_t x = L(e[0][0], e[0][1]);
        uint32_t y = L(e[1][0], e[1][1]);
        uint32_t z = L(e[2][0], e[2][1]);
        uint32_t v = L(e[3][0], e[3][1]);
        uint32_t product = fma_plain(z, v, 0);
        cofactor[n / 3][n % 3] = fp32_fma(x, y, product, 0, 1);
        ops += 2;
    }

    /* determinant */
    uint32_t det = fma_plain(L(0, 0), cofactor[0][0], 0);
    det = fma_plain(L(0, 1), cofactor[0][1], det);
    det = fma_plain(L(0, 2), cofactor[0][2], det);
    ops += 3;

    unsigned det_exponent = (det >> 23) & 0xFFu;
    int singular = det_exponent == 0 || det_exponent == 255;

    /* reciprocal, seed and two Newton steps */
    uint32_t r0 = itu_reciprocal_seed(det);
    uint32_t error = fp32_fma(det, r0, FP32_ONE, 1, 0);
    uint32_t r1 = fma_plain(r0, error, r0);
    error = fp32_fma(det, r1, FP32_ONE, 1, 0);
    uint32_t r2 = fma_plain(r1, error, r1);
    ops += 4;

    /* origin minus translation */
    uint32_t q[3];
    for (unsigned i = 0; i < 3; i++) {
        q[i] = fp32_fma(record[ITU_REC_ORIGIN + i], FP32_ONE, T(i), 0, 1);
        ops++;
    }

    /* adjugate times q and d */
    const uint32_t *d = &record[ITU_REC_DIRECTION];
    uint32_t y_origin[3], y_direction[3];
    for (unsigned i = 0; i < 3; i++) {
        uint32_t sum = fma_plain(cofactor[0][i], q[0], 0);
        sum = fma_plain(cofactor[1][i], q[1], sum);
        y_origin[i] = fma_plain(cofactor[2][i], q[2], sum);
        ops += 3;
    }
    for (unsigned i = 0; i < 3; i++) {
        uint32_t sum = fma_plain(cofactor[0][i], d[0], 0);
        sum = fma_plain(cofactor[1][i], d[1], sum);
        y_direction[i] = fma_plain(cofactor[2][i], d[2], sum);
        ops += 3;
    }

    /* scaling by the reciprocal */
    uint32_t origin[3], direction[3];
    for (unsigned i = 0; i < 3; i++) {
        origin[i] = fma_plain(y_origin[i], r2, 0);
        direction[i] = fma_plain(y_direction[i], r2, 0);
        ops += 2;
    }

    if (singular) {
        memset(origin, 0, sizeof origin);
        memset(direction, 0, sizeof direction);
    }

    /* return beats */
    uint32_t tag = record[ITU_REC_TAG] & 0xFFFFFFu;
    beats[0] = origin[0];
    beats[1] = origin[1];
    beats[2] = origin[2];
    beats[3] = direction[0];
    beats[4] = direction[1];
    beats[5] = direction[2];
    beats[6] = tag | ((uint32_t)singular << 24);
    beats[7] = 0;

    memcpy(t->matrix, m, sizeof m);
    for (unsigned n = 0; n < 9; n++)
        t->cofactor[n] = cofactor[n / 3][n % 3];
    t->det = det;
    t->singular = singular;
    t->r0 = r0;
    t->r2 = r2;
    t->ops = ops;

#undef L
#undef T
}

void itu_pack_result(const uint32_t beats[8], uint32_t result[ITU_RESULT_WORDS])
{
    memcpy(result, beats, ITU_RESULT_WORDS * sizeof result[0]);
}

void itu_ray(struct itu_model *model, const uint32_t ray_in[ITU_RAY_WORDS], uint32_t result[ITU_RESULT_WORDS])
{
    uint32_t record[ITU_RECORD_WORDS];
    uint32_t beats[8];

    itu_feed(model, ray_in, record);
    itu_tile(record, beats, NULL);
    itu_pack_result(beats, result);
}
