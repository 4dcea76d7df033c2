/* Transaction-level model of the instance transform unit */
#ifndef ITU_MODEL_H
#define ITU_MODEL_H

#include <stdint.h>

#define ITU_SLOTS 256
#define ITU_KEYFRAMES 512
#define ITU_ROWS 3
#define ITU_RECORD_WORDS 32
#define ITU_RAY_WORDS 8
#define ITU_RESULT_WORDS 7
#define ITU_TILE_OPS 76

/* key_addr fields */
#define ITU_KEY_ROW(addr) (((addr) >> 9) & 0x3u)
#define ITU_KEY_INDEX(addr) ((addr) & 0x1FFu)
#define ITU_DESCRIPTOR_ROW 3u

/* ray_in_data words */
#define ITU_RAY_ORIGIN 0
#define ITU_RAY_DIRECTION 3
#define ITU_RAY_TIME 6
#define ITU_RAY_ID 7

/* ray record words */
#define ITU_REC_W 0
#define ITU_REC_TAG 1
#define ITU_REC_PAIRS 2
#define ITU_REC_ORIGIN 26
#define ITU_REC_DIRECTION 29

struct itu_model {
    uint32_t descriptor[ITU_SLOTS][4];
    uint32_t keyframe[ITU_ROWS][ITU_KEYFRAMES][4];
    uint8_t descriptor_written[ITU_SLOTS];
    uint8_t keyframe_written[ITU_ROWS][ITU_KEYFRAMES];
    int read_unwritten;
};

struct itu_time_map {
    uint32_t scale;
    uint32_t offset;
    unsigned count;
    unsigned base;
    uint32_t u;
    unsigned index;
    uint32_t w;
    unsigned key_a;
    unsigned key_b;
};

struct itu_tile_trace {
    uint32_t matrix[12];
    uint32_t cofactor[9];
    uint32_t det;
    int singular;
    uint32_t r0;
    uint32_t r2;
    int ops;
};

unsigned itu_seed(unsigned index);

void itu_reset_memories(struct itu_model *model);
void itu_key_write(struct itu_model *model, unsigned key_addr, const uint32_t key_data[4]);

void itu_time_map(const struct itu_model *model, unsigned slot, uint32_t time, struct itu_time_map *map);
void itu_feed(struct itu_model *model, const uint32_t ray_in[ITU_RAY_WORDS], uint32_t record[ITU_RECORD_WORDS]);

uint32_t itu_reciprocal_seed(uint32_t det);
void itu_tile(const uint32_t record[ITU_RECORD_WORDS], uint32_t beats[8], struct itu_tile_trace *trace);
void itu_pack_result(const uint32_t beats[8], uint32_t result[ITU_RESULT_WORDS]);

void itu_ray(struct itu_model *model, const uint32_t ray_in[ITU_RAY_WORDS], uint32_t result[ITU_RESULT_WORDS]);

#endif
