/* Hand-computed cases for the reference model */
#include <stdio.h>
#include <string.h>

#include "fp32.h"
#include "itu_model.h"

static int failures;
static int checks;

static void expect(const char *name, uint32_t got, uint32_t want)
{
    checks++;
    if (got != want) {
        failures++;
        printf("FAIL %s: got %08x, expected %08x\n", name, got, want);
    }
}

static uint32_t bits(float value)
{
    return fp32_from_float(value);
}

/* keyframe rows of L and t */
static void write_keyframe(struct itu_model *model, unsigned index, const float l[3][3], const float t[3])
{
    for (unsigned row = 0; row < 3; row++) {
        uint32_t data[4] = {bits(l[row][0]), bits(l[row][1]), bits(l[row][2]), bits(t[row])};
        itu_key_write(model, (row << 9) | index, data);
    }
}

static void write_descriptor(struct itu_model *model, unsigned slot, float scale, float offset,
                             unsigned count, unsigned base)
{
    uint32_t data[4] = {bits(scale), bits(offset), count | (base << 10), 0};
    itu_key_write(model, (3u << 9) | slot, data);
}

static void make_ray(uint32_t ray[8], const float origin[3], const float direction[3], float time,
                     unsigned slot, unsigned tag)
{
    for (unsigned i = 0; i < 3; i++) {
        ray[i] = bits(origin[i]);
        ray[3 + i] = bits(direction[i]);
    }
    ray[6] = bits(time);
    ray[7] = (tag << 8) | slot;
}

static void check_fma(void)
{
    expect("fma 1*1+1", fp32_fma(0x3F800000, 0x3F800000, 0x3F800000, 0, 0), 0x40000000);
    expect("fma negate product", fp32_fma(0x40000000, 0x40400000, 0x3F800000, 1, 0), 0xC0A00000);
    expect("fma negate addend", fp32_fma(0x40000000, 0x40400000, 0x3F800000, 0, 1), 0x40A00000);
    expect("fma tie below 2^-126", fp32_fma(0x3F7FFFFF, 0x00800000, 0, 0, 0), 0x00000000);
    expect("fma exactly 2^-126", fp32_fma(0x3F800000, 0x00800000, 0, 0, 0), 0x00800000);
    expect("fma just above 2^-126", fp32_fma(0x3F800001, 0x00800000, 0, 0, 0), 0x00800001);
    expect("fma 2^-126 minus tiny product", fp32_fma(0x80800000, 0x00800000, 0x00800000, 0, 0), 0x00000000);
    expect("fma 2^-126 plus tiny product", fp32_fma(0x00800000, 0x00800000, 0x00800000, 0, 0), 0x00800000);
    expect("fma subnormal input", fp32_fma(0x00000001, 0x7E800000, 0x00000000, 0, 0), 0x00000000);
    expect("fma subnormal addend", fp32_fma(0x3F800000, 0x3F800000, 0x007FFFFF, 0, 0), 0x3F800000);
    expect("fma inf*0", fp32_fma(0x7F800000, 0x00000000, 0x3F800000, 0, 0), FP32_QNAN);
    expect("fma inf-inf", fp32_fma(0x7F800000, 0x3F800000, 0x7F800000, 0, 1), FP32_QNAN);
    expect("fma NaN payload", fp32_fma(0xFF800001, 0x3F800000, 0x00000000, 0, 0), FP32_QNAN);
    expect("fma negative zero", fp32_fma(0x80000000, 0x3F800000, 0x80000000, 0, 0), 0x00000000);
    expect("fma cancellation", fp32_fma(0x3FC00000, 0x40000000, 0x40400000, 0, 1), 0x00000000);
    expect("fma overflow", fp32_fma(0x7F000000, 0x40000000, 0x00000000, 0, 0), 0x7F800000);
    expect("fma negative overflow", fp32_fma(0x7F000000, 0x40000000, 0x00000000, 1, 0), 0xFF800000);
    expect("fma tie to even down", fp32_fma(0x3F800000, 0x3F800000, 0x33800000, 0, 0), 0x3F800000);
    expect("fma tie to even up", fp32_fma(0x3F800001, 0x3F800000, 0x33800000, 0, 0), 0x3F800002);
}

static void check_seed(void)
{
    expect("SEED[0]", itu_seed(0), 254);
    expect("SEED[64]", itu_seed(64), 84);
    expect("SEED[127]", itu_seed(127), 1);
    expect("seed of 1.0", itu_reciprocal_seed(0x3F800000), 0x3F7F0000);
    expect("seed of -8.0", itu_reciprocal_seed(0xC1000000), 0xBDFF0000);
    expect("seed of zero", itu_reciprocal_seed(0x00000000), 0x7EFF0000);
    expect("seed past range", itu_reciprocal_seed(0x7E800000), 0x00000000);
}

static void check_time_map(void)
{
    static struct itu_model model;
    struct itu_time_map map;

    itu_reset_memories(&model);
    write_descriptor(&model, 7, 1.0f, 0.0f, 5, 510);

    itu_time_map(&model, 7, bits(2.5f), &map);
    expect("map 2.5 index", map.index, 2);
    expect("map 2.5 w", map.w, bits(0.5f));
    expect("map 2.5 A", map.key_a, 0);
    expect("map 2.5 B", map.key_b, 1);

    itu_time_map(&model, 7, bits(-1.0f), &map);
    expect("map -1 A", map.key_a, 510);
    expect("map -1 w", map.w, 0);

    itu_time_map(&model, 7, bits(4.0f), &map);
    expect("map last index", map.index, 3);
    expect("map last w", map.w, FP32_ONE);
    expect("map last B", map.key_b, 2);

    itu_time_map(&model, 7, bits(3.0f), &map);
    expect("map integer w", map.w, 0);
    expect("map integer index", map.index, 3);

    itu_time_map(&model, 7, FP32_QNAN, &map);
    expect("map NaN A", map.key_a, 510);
    expect("map NaN w", map.w, 0);

    write_descriptor(&model, 8, 1.0f, 0.0f, 0, 100);
    itu_time_map(&model, 8, bits(0.5f), &map);
    expect("map count 0 B", map.key_b, 100);
    expect("map count 0 w", map.w, 0);

    write_descriptor(&model, 9, 1.0f, 0.0f, 1000, 0);
    itu_time_map(&model, 9, bits(600.0f), &map);
    expect("map count 1000 index", map.index, 510);
}

static void check_transforms(void)
{
    static struct itu_model model;
    static const float identity[3][3] = {{1, 0, 0}, {0, 1, 0}, {0, 0, 1}};
    static const float doubled[3][3] = {{2, 0, 0}, {0, 2, 0}, {0, 0, 2}};
    static const float no_move[3] = {0, 0, 0};
    static const float move[3] = {1, 2, 3};
    const float origin[3] = {5.0f, 6.0f, 7.0f};
    const float direction[3] = {0.6f, -0.8f, 0.0625f};
    uint32_t ray[8], result[7];

    itu_reset_memories(&model);
    write_keyframe(&model, 0, identity, no_move);
    write_keyframe(&model, 1, identity, no_move);
    write_keyframe(&model, 2, identity, move);
    write_keyframe(&model, 3, identity, move);
    write_keyframe(&model, 4, doubled, no_move);
    write_keyframe(&model, 5, doubled, no_move);
    write_descriptor(&model, 0, 1.0f, 0.0f, 2, 0);
    write_descriptor(&model, 1, 1.0f, 0.0f, 2, 2);
    write_descriptor(&model, 2, 1.0f, 0.0f, 2, 4);

    make_ray(ray, origin, direction, 0.375f, 0, 0xABCDEF);
    itu_ray(&model, ray, result);
    for (unsigned i = 0; i < 3; i++) {
        expect("identity origin", result[i], bits(origin[i]));
        expect("identity direction", result[3 + i], bits(direction[i]));
    }
    expect("identity tag", result[6], 0x00ABCDEF);

    make_ray(ray, origin, direction, 0.5f, 1, 1);
    itu_ray(&model, ray, result);
    expect("translation origin x", result[0], bits(4.0f));
    expect("translation origin y", result[1], bits(4.0f));
    expect("translation origin z", result[2], bits(4.0f));
    expect("translation direction y", result[4], bits(-0.8f));

    make_ray(ray, origin, direction, 0.5f, 2, 2);
    itu_ray(&model, ray, result);
    expect("scale origin x", result[0], bits(2.5f));
    expect("scale origin z", result[2], bits(3.5f));
    expect("scale direction x", result[3], bits(0.3f));
    expect("scale direction z", result[5], bits(0.03125f));
    expect("read only written keys", (uint32_t)model.read_unwritten, 0);
}

/* last keyframe must come back exactly */
static void check_last_keyframe(void)
{
    static struct itu_model model;
    static const float identity[3][3] = {{1, 0, 0}, {0, 1, 0}, {0, 0, 1}};
    const float move_a[3] = {100.0f, 0, 0};
    const float move_b[3] = {0.001f, 0, 0};
    const float origin[3] = {0, 0, 0};
    const float direction[3] = {1, 0, 0};
    uint32_t ray[8], result[7];

    itu_reset_memories(&model);
    write_keyframe(&model, 40, identity, move_a);
    write_keyframe(&model, 41, identity, move_b);
    write_descriptor(&model, 3, 1.0f, 0.0f, 2, 40);

    make_ray(ray, origin, direction, 1.0f, 3, 3);
    itu_ray(&model, ray, result);
    expect("keyframe B at time 1", result[0], bits(-0.001f));
    make_ray(ray, origin, direction, 7.0f, 3, 3);
    itu_ray(&model, ray, result);
    expect("keyframe B at time 7", result[0], bits(-0.001f));
    make_ray(ray, origin, direction, 0.0f, 3, 3);
    itu_ray(&model, ray, result);
    expect("keyframe A at time 0", result[0], bits(-100.0f));
}

static void check_singular(void)
{
    uint32_t record[ITU_RECORD_WORDS], beats[8];
    struct itu_tile_trace trace;
    const uint32_t tiny = 0x20000000;

    /* diag(1 - 2^-24, 2^-63, 2^-63) has det just below 2^-126 */
    memset(record, 0, sizeof record);
    record[ITU_REC_TAG] = 0x123456;
    record[ITU_REC_PAIRS + 0] = 0x3F7FFFFF;
    record[ITU_REC_PAIRS + 10] = tiny;
    record[ITU_REC_PAIRS + 20] = tiny;
    record[ITU_REC_ORIGIN] = bits(1.0f);
    record[ITU_REC_DIRECTION] = bits(1.0f);
    itu_tile(record, beats, &trace);
    expect("det rounding to 2^-126", trace.det, 0);
    expect("singular flag", beats[6], 0x01123456);
    expect("singular origin", beats[0], 0);
    expect("singular direction", beats[3], 0);
    expect("operation count", (uint32_t)trace.ops, ITU_TILE_OPS);

    record[ITU_REC_PAIRS + 0] = 0x3F800001;
    itu_tile(record, beats, &trace);
    expect("det above 2^-126", trace.det, 0x00800001);
    expect("regular flag", beats[6], 0x00123456);

    record[ITU_REC_PAIRS + 0] = 0x7F800000;
    itu_tile(record, beats, &trace);
    expect("infinite det flag", beats[6] >> 24, 1);
}

int main(void)
{
    check_fma();
    check_seed();
    check_time_map();
    check_transforms();
    check_last_keyframe();
    check_singular();

    printf("model-check: %d checks, %d failed\n", checks, failures);
    return failures ? 1 : 0;
}
