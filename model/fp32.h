/* FP32 fused multiply-add of the datapath, on bit patterns */
#ifndef FP32_H
#define FP32_H

#include <stdint.h>

#define FP32_QNAN 0x7FC00000u

#ifdef __cplusplus
extern "C" {
#endif

uint32_t fma32(uint32_t x, uint32_t y, uint32_t z);

#ifdef __cplusplus
}
#endif

#endif
