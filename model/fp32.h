/* Binary32 fused multiply-add with the unit's flush rules */
#ifndef FP32_H
#define FP32_H

#include <stdint.h>

#ifdef __cplusplus
extern "C" {
#endif

#define FP32_QNAN 0x7FC00000u
#define FP32_ONE  0x3F800000u

uint32_t fp32_fma(uint32_t a, uint32_t b, uint32_t c, int negate_product, int negate_addend);

float fp32_to_float(uint32_t bits);
uint32_t fp32_from_float(float value);

#ifdef __cplusplus
}
#endif

#endif
