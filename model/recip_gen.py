#!/usr/bin/env python3
"""Coefficient generator for the lss_recip interpolator tables."""

import argparse
import json
import os

import numpy as np

# Word sizes
INDEX_BITS = 7
X2_BITS = 16
SQUARE_IN_BITS = 13
SQUARE_DROP = 10
SQUARE_SHIFT = 2
C0_BITS = 27
C1_FRACTION = 17
C1_BITS = C1_FRACTION + 1
C2_FRACTION = 8
C2_BITS = C2_FRACTION + 1
SUM_BITS = 40
C0_SHIFT = SUM_BITS - C0_BITS
MANTISSA_SHIFT = SUM_BITS - 23
ROUND_CONSTANT = 1 << (C0_BITS - 24)

# The sum has weight 2^-40 per unit: C1 (2^-17) times the complement of X2
# (2^-23), and C2 (2^-8) times the truncated square (2^-(14 + 26 - 10)) shifted
assert C1_FRACTION + 23 == SUM_BITS
assert C2_FRACTION + 14 + 2 * SQUARE_IN_BITS - SQUARE_DROP + SQUARE_SHIFT == SUM_BITS

SEGMENTS = 1 << INDEX_BITS
POINTS = 1 << X2_BITS
TABLE_ENTRIES = 4 * SEGMENTS

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def segment_function(function, segment):
    """Target y in (1, 2] of one segment, over v = ~X2 * 2^-23."""
    complement = np.arange(POINTS, dtype=np.float64)
    v = complement * 2.0 ** -23
    mantissa = 1.0 + (segment % SEGMENTS) * 2.0 ** -INDEX_BITS + (POINTS - 1 - complement) * 2.0 ** -23
    if function == "rcp":
        return v, 2.0 / mantissa
    if segment // SEGMENTS == 1:
        return v, 2.0 / np.sqrt(mantissa)
    return v, np.sqrt(2.0) / np.sqrt(mantissa)


def remez(v, y, degree, points):
    """Discrete minimax polynomial of the given degree over v[points]."""
    count = len(points)
    steps = np.arange(degree + 2)
    reference = points[np.round((count - 1) * (1 - np.cos(np.pi * steps / (degree + 1))) / 2).astype(int)]
    for _ in range(40):
        matrix = np.array([[v[r] ** j for j in range(degree + 1)] + [(-1.0) ** i] for i, r in enumerate(reference)])
        solution = np.linalg.solve(matrix, y[reference])
        coefficients = solution[:degree + 1]
        level = abs(solution[-1])
        error = (y - sum(coefficients[j] * v ** j for j in range(degree + 1)))[points]
        sign = np.where(error >= 0, 1, -1)
        breaks = np.nonzero(np.diff(sign))[0] + 1
        starts = np.concatenate([[0], breaks])
        ends = np.concatenate([breaks, [count]])
        peaks = np.array([points[a + np.argmax(np.abs(error[a:b]))] for a, b in zip(starts, ends)])
        largest = np.max(np.abs(error))
        if len(peaks) != degree + 2:
            break
        if np.array_equal(peaks, reference) or largest <= level * (1 + 1e-9):
            break
        reference = peaks
    return coefficients, largest


def square_term(complement):
    top = complement >> (X2_BITS - SQUARE_IN_BITS)
    return (top * top) >> SQUARE_DROP


def fit_segment(function, segment):
    v, y = segment_function(function, segment)
    complement = np.arange(POINTS, dtype=np.int64)
    square = square_term(complement)
    points = np.arange(POINTS)

    # f = 0 (complement all ones) is exact and handled outside the table
    if (function == "rcp" and segment == 0) or (function == "rsqrt" and segment == SEGMENTS):
        points = points[:-1]

    quadratic, approximation = remez(v, y, 2, points)
    target = y[points] * 2.0 ** SUM_BITS
    best = None

    # Try neighbours of the rounded C2 and C1, and centre C0 on the exact sum
    c2_start = int(round(quadratic[2] * 2 ** C2_FRACTION))
    for c2 in range(c2_start - 1, c2_start + 2):
        linear, _ = remez(v, y - c2 * 2.0 ** -C2_FRACTION * v * v, 1, points)
        c1_start = int(round(linear[1] * 2 ** C1_FRACTION))
        for c1 in range(c1_start - 2, c1_start + 3):
            offset = (c1 * complement[points] + ((c2 * square[points]) << SQUARE_SHIFT)) - target
            centre = -(offset.max() + offset.min()) / 2 / 2 ** C0_SHIFT
            for c0 in (int(np.floor(centre)), int(np.ceil(centre))):
                error = np.max(np.abs(offset + c0 * 2 ** C0_SHIFT))
                if best is None or error < best[0]:
                    best = (error, c0, c1, c2)
    error, c0, c1, c2 = best
    assert 0 <= c1 < 1 << C1_BITS and 0 <= c2 < 1 << C2_BITS
    c0 = (c0 + ROUND_CONSTANT) % (1 << C0_BITS)
    return c0, c1, c2, approximation * 2.0 ** 23, error * 2.0 ** (23 - SUM_BITS)


def table_index(function, segment):
    return segment if function == "rcp" else 2 * SEGMENTS + segment


def build():
    c0 = [0] * TABLE_ENTRIES
    c1 = [0] * TABLE_ENTRIES
    c2 = [0] * TABLE_ENTRIES
    worst = {}
    for function, count in (("rcp", SEGMENTS), ("rsqrt", 2 * SEGMENTS)):
        approximation = 0.0
        total = 0.0
        for segment in range(count):
            index = table_index(function, segment)
            c0[index], c1[index], c2[index], segment_approximation, segment_total = fit_segment(function, segment)
            approximation = max(approximation, segment_approximation)
            total = max(total, segment_total)
        worst[function] = (approximation, total)
    return c0, c1, c2, worst


def write_json(path, c0, c1, c2, worst):
    fields = {
        "layout": "entry = rsqrt * 256 + exponent parity * 128 + fraction[22:16]; 128 to 255 unused",
        "index_bits": INDEX_BITS,
        "x2_bits": X2_BITS,
        "square_in_bits": SQUARE_IN_BITS,
        "square_drop": SQUARE_DROP,
        "square_shift": SQUARE_SHIFT,
        "c0_bits": C0_BITS,
        "c1_bits": C1_BITS,
        "c2_bits": C2_BITS,
        "c0_shift": C0_SHIFT,
        "sum_bits": SUM_BITS,
        "mantissa_shift": MANTISSA_SHIFT,
        "fit_error_ulp": {name: {"minimax": round(value[0], 4), "before_rounding": round(value[1], 4)} for name, value in worst.items()},
        "c0": c0,
        "c1": c1,
        "c2": c2,
    }

    # JSON has no comments, so the first key carries the generator line
    lines = ['{"generated": "Generated by model/recip_gen.py, do not edit.",']
    items = [f" {json.dumps(key)}: {json.dumps(value)}" for key, value in fields.items()]
    lines.append(",\n".join(items))
    lines.append("}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_header(path, c0, c1, c2):
    lines = ["/* Generated by model/recip_gen.py, do not edit. */", ""]
    for name, value in (("INDEX_BITS", INDEX_BITS), ("X2_BITS", X2_BITS), ("SQUARE_IN_BITS", SQUARE_IN_BITS),
                        ("SQUARE_DROP", SQUARE_DROP), ("SQUARE_SHIFT", SQUARE_SHIFT), ("C0_SHIFT", C0_SHIFT),
                        ("SUM_BITS", SUM_BITS), ("MANTISSA_SHIFT", MANTISSA_SHIFT)):
        lines.append(f"#define RECIP_{name} {value}")
    lines.append(f"#define RECIP_TABLE_ENTRIES {TABLE_ENTRIES}")
    for name, table in (("c0", c0), ("c1", c1), ("c2", c2)):
        lines.append("")
        lines.append(f"static const uint32_t recip_{name}[RECIP_TABLE_ENTRIES] = {{")
        for start in range(0, TABLE_ENTRIES, 8):
            lines.append("  " + ", ".join(f"0x{v:08x}" for v in table[start:start + 8]) + ",")
        lines.append("};")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_rtl(path, c0, c1, c2):
    index_width = INDEX_BITS + 2
    lines = ["// Generated by model/recip_gen.py, do not edit.",
             "module lss_recip_table (",
             f"  input logic [{index_width - 1}:0] c0_index,",
             f"  input logic [{index_width - 1}:0] c1_index,",
             f"  input logic [{index_width - 1}:0] c2_index,",
             f"  output logic [{C0_BITS - 1}:0] c0,",
             f"  output logic [{C1_BITS - 1}:0] c1,",
             f"  output logic [{C2_BITS - 1}:0] c2",
             ");"]
    for name, table, width in (("c0", c0, C0_BITS), ("c1", c1, C1_BITS), ("c2", c2, C2_BITS)):
        digits = (width + 3) // 4
        lines.append("")
        lines.append("  always_comb begin")
        lines.append(f"    case ({name}_index)")
        for index in range(TABLE_ENTRIES):
            if SEGMENTS <= index < 2 * SEGMENTS:
                continue
            lines.append(f"      {index_width}'d{index}: {name} = {width}'h{table[index]:0{digits}x};")
        lines.append(f"      default: {name} = {width}'h0;")
        lines.append("    endcase")
        lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=REPO, help="repository root to write into")
    args = parser.parse_args()

    c0, c1, c2, worst = build()
    for name, (approximation, total) in worst.items():
        print(f"{name}: minimax {approximation:.4f} ulp, with truncations {total:.4f} ulp before rounding")

    write_json(os.path.join(args.out, "model", "recip_table.json"), c0, c1, c2, worst)
    write_header(os.path.join(args.out, "model", "recip_table.h"), c0, c1, c2)
    write_rtl(os.path.join(args.out, "rtl", "lss_recip_table.sv"), c0, c1, c2)


if __name__ == "__main__":
    main()
