"""Error budget of two camera frames under 5x5 Gaussian kernels.

Runs the reference model on two frames that miss the aim of Arithmetic, section Error
budget, and prints each frame's figures, the exponent trace of every iteration and the
interior and border errors. These are the figures that Arithmetic, section Error budget,
and the run record of run 70 give.

--variant shows where the error comes from, on a copy of the model changed in one line:
  tight        the pass-two shift taken from the largest product me * D instead of the
               bound Me * Mr * S
  unsaturated  ratios kept whole instead of saturating at 65,535
--probe prints, for each iteration, how many bits the bound exceeds the largest product
and where the largest ratio sits.
"""
import argparse
import math
import os
import sys

import numpy as np

MODEL_PATH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cire_model.py")

# Case A: 25 cones, N = 5; case B: 21 cones, N = 14. Both K = 5. ROW and COL hold the
# pixel grid of 120 degrees in 64 steps; GAUSS holds the weights of miss bins 0 to 10.
CASES = {
    "A": {
        "iterations": 5,
        "gauss": [1135, 1054, 844, 584, 348, 179, 79, 30, 10, 3, 1],
        "kernel": [[3, 43, 106, 43, 3], [43, 653, 1616, 653, 43], [106, 1616, 4000, 1616, 106],
                   [43, 653, 1616, 653, 43], [3, 43, 106, 43, 3]],
        "events": """
            5d92276ac262c030c6e101dc 237d3c2043dd6a1060bfe0e9 0f38399cb3cc95119c6f677a
            1ff62d5aa328ef23dbdf00fd 0aa03d4873ee32f4ac4fc693 4d9727fa92f65ae1acfe1814
            0cd130f9228801fdc5031814 67593e5643fcaf04ee8fe87e 153524efd1cafde7a4033c40
            0e453e2163a352fe7761a8fe 3df3300412fd8e2994708d19 5d263c4c53d05d12fb803737
            411a3a5b63db9ef53c2f2f61 1cee362683aeb8f1e14eb61f 47403d8463f519f7cb0fb986
            4db53dcd33fc5b031affb969 32373de0439ce0fb8941b1b0 22c03c24d3cee5ec6b4000d4
            130b3bc4c3e82a0b3daf81e5 172a344e337f951d314f57a5 0db230f9e2be4dde74b20500
            65042cecc34845fb742dbb48 55222f79926beafac7632abe 4a70296dd2669c2a1011d2cb
            47953fbd73d9bf003881153f""",
    },
    "B": {
        "iterations": 14,
        "gauss": [1854, 1721, 1376, 948, 562, 287, 127, 48, 16, 4, 1],
        "kernel": [[36, 211, 380, 211, 36], [211, 1233, 2220, 1233, 211], [380, 2220, 4000, 2220, 380],
                   [211, 1233, 2220, 1233, 211], [36, 211, 380, 211, 36]],
        "events": """
            33be31fc310a6aca5171e9c4 582f3e3ee24363d543f1ef59 34b12772e06e19c08bd04b81
            509c3751132309d8728038c1 49a23f69b2c175e39e124b18 526a2c74c3f12b07d7f07806
            51a23554b1424fd010e25511 65cf2ba670b7e7ea5f93b20e 1f833a46029639f318b2f144
            2a753454f314b0d72f6ff66c 0ad0299c93977612ca914fcf 543339815242afef5cd321c6
            6e222fb53294f0cf32bfd2cc 63303cbc527690e94eb2d083 27f33f6cb32f30e613e1cc75
            419a286152a3acd13e5f4c0e 70653d39b238a7d0dca18b71 43cf355f61695ae2a3134308
            3b013486219adfed9a437a92 48603160110348c83bb1ae5a 118c357163e94cf8ef10b637""",
    },
}

SHIFT_LINE = "v = max(0, bit_length(me_max) + bit_length(mr_max) + bit_length(s) - 16)"
SATURATE_LINES = "if q > MANTISSA_FULL:\n        return MANTISSA_FULL, True"
PRODUCT_LINE = "        me = (me * corr) >> v\n"
PROBE_LINES = (
    "        product = int((me * corr).max())\n"
    "        ratio_at = int(np.argmax(mr))\n"
    "        print('  n %2d: bound exceeds largest product by %d bits; largest ratio at row %d column %d,'\n"
    "              ' frame %d, estimate %d' % (n, bit_length(me_max) + bit_length(mr_max) + bit_length(s)\n"
    "              - bit_length(product), ratio_at // 64, ratio_at % 64, frame_list[ratio_at], int(me[ratio_at])))\n"
)


def load_model(variant, probe):
    """The reference model, or a copy of it changed as the variant asks."""
    source = open(MODEL_PATH).read()
    changes = []
    if variant == "tight":
        changes.append((SHIFT_LINE, "v = max(0, bit_length(int((me * corr).max())) - 16)"))
    if variant == "unsaturated":
        changes.append((SATURATE_LINES, "if q > MANTISSA_FULL:\n        return q, True"))
    if probe:
        changes.append((PRODUCT_LINE, PROBE_LINES + PRODUCT_LINE))
    for old, new in changes:
        if source.count(old) != 1:
            sys.exit("error_budget_cases: the model no longer has the line this variant changes: " + old)
        source = source.replace(old, new)
    namespace = {"__name__": "cire_model_copy"}
    exec(compile(source, MODEL_PATH, "exec"), namespace)
    return namespace


def q14_away(value):
    """Q14 rounded half away from zero, as a 16-bit field."""
    scaled = value * (1 << 14)
    return int(math.copysign(math.floor(abs(scaled) + 0.5), scaled)) & 0xFFFF


def grid_tables(m, gauss):
    angles = [math.radians(((i + 0.5) / 64 - 0.5) * 120.0) for i in range(64)]
    cos = [q14_away(math.cos(a)) for a in angles]
    sin = [q14_away(math.sin(a)) for a in angles]
    return m["Tables"](cos, sin, sin, cos, gauss + [0] * (32 - len(gauss)))


def run_case(m, name, case):
    tables = grid_tables(m, case["gauss"])
    frame = m["Frame"]()
    events = [int(word, 16) for word in case["events"].split()]
    for event in events:
        frame.add(m["event_weights"](tables, event))
    taps = np.array(case["kernel"], dtype=np.int64)
    n = case["iterations"]
    print("case %s: %d events, K = %d, N = %d" % (name, len(events), taps.shape[0], n))
    result = m["deconvolve"](frame.pixels, frame.total, frame.maximum, taps, n)
    report = m["error_report"](frame.pixels, frame.total, taps, n, result)
    print("  F_sum %d, F_max %d, saturated ratios %d" % (frame.total, frame.maximum, result.saturations))
    for step in result.trace:
        print("  n %2d: xr %4d  u %4d  Mr %5d  v %3d  xe %4d  Me %5d  zero denominators %4d"
              % (step["n"], step["xr"], step["u"], step["mr_max"], step["v"], step["xe"], step["me_max"],
                 step["zero_denominators"]))
    print("  interior error %.2f%%, border error %.2f%%"
          % (100 * report["interior_error"], 100 * report["border_error"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--variant", choices=["model", "tight", "unsaturated"], default="model")
    parser.add_argument("--probe", action="store_true")
    args = parser.parse_args()
    m = load_model(args.variant, args.probe)
    print("variant: %s" % args.variant)
    for name, case in CASES.items():
        run_case(m, name, case)


if __name__ == "__main__":
    main()
