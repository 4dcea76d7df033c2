/* Binary32 fused multiply-add with the unit's flush rules */
#include <math.h>
#include <string.h>

#include "fp32.h"

#define MIN_NORMAL 0x00800000u

float fp32_to_float(uint32_t bits)
{
    float value;
    memcpy(&value, &bits, sizeof value);
    return value;
}

uint32_t fp32_from_float(float value)
{
    uint32_t bits;
    memcpy(&bits, &value, sizeof bits);
    return bits;
}

static uint32_t flush_input(uint32_t x)
{
    if (((x >> 23) & 0xFFu) == 0)
        return x & 0x80000000u;
    return x;
}

/* The exact sum is product + addend, with product exact in double.
   TwoSum gives sum + error == exact value, so the sign of the error
   decides which side of the rounded sum the exact value lies on. */
static int exact_below_min_normal(float a, float b, float c)
{
    double product = (double)a * (double)b;
    double addend = (double)c;
    double sum = product + addend;
    double product_part = sum - addend;
    double addend_part = sum - product_part;
    double error = (product - product_part) + (addend - addend_part);
    double limit = ldexp(1.0, -126);

    if (fabs(sum) != limit)
        return fabs(sum) < limit;
    return error != 0.0 && signbit(error) != signbit(sum);
}

uint32_t fp32_fma(uint32_t a, uint32_t b, uint32_t c, int negate_product, int negate_addend)
{
    a = flush_input(a);
    b = flush_input(b);
    c = flush_input(c);
    if (negate_product)
        a ^= 0x80000000u;
    if (negate_addend)
        c ^= 0x80000000u;

    float fa = fp32_to_float(a);
    float fb = fp32_to_float(b);
    float fc = fp32_to_float(c);
    float result = fmaf(fa, fb, fc);
    uint32_t bits = fp32_from_float(result);
    uint32_t magnitude = bits & 0x7FFFFFFFu;

    if (isnan(result))
        return FP32_QNAN;
    if (magnitude < MIN_NORMAL)
        return 0;
    /* The library rounds on the subnormal grid, so an exact value just
       below 2^-126 can come back as 2^-126 and must still flush. */
    if (magnitude == MIN_NORMAL && exact_below_min_normal(fa, fb, fc))
        return 0;
    return bits;
}
