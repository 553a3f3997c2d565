import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cire_model as model  # noqa: E402

COMMAND = "python3 model/make_cases.py"
CASE_ROOT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
MAGIC = 0x43495245
PIXEL_DEGREES = 120.0 / 64


# SCENE

def pixel_angles(y, x):
    return (31.5 - y) * PIXEL_DEGREES, (x - 31.5) * PIXEL_DEGREES


def direction(elevation, azimuth):
    el = math.radians(elevation)
    az = math.radians(azimuth)
    return np.array([math.cos(el) * math.sin(az), math.sin(el), math.cos(el) * math.cos(az)])


def q14(value):
    return int(round(value * (1 << 14)))


def q18(value):
    return int(round(value * (1 << 18)))


def grid_tables(gauss):
    elevations = [math.radians(pixel_angles(y, 0)[0]) for y in range(64)]
    azimuths = [math.radians(pixel_angles(0, x)[1]) for x in range(64)]
    return model.Tables([q14(math.cos(e)) for e in elevations], [q14(math.sin(e)) for e in elevations],
                        [q14(math.sin(a)) for a in azimuths], [q14(math.cos(a)) for a in azimuths], gauss)


def gauss_table(peak, cutoff=28):
    table = []
    for i in range(32):
        distance = (i + 0.5) / 8
        table.append(int(round(peak * math.exp(-0.5 * distance * distance))) if i < cutoff else 0)
    return table


def cone(rng, source, theta_deg, width, spread=0.0):
    """A Compton cone whose surface passes through the source direction."""
    theta = math.radians(theta_deg)
    trial = rng.normal(size=3)
    side = trial - source * np.dot(trial, source)
    side /= np.linalg.norm(side)
    axis = math.cos(theta) * source + math.sin(theta) * side
    cos_half = math.cos(theta) + rng.normal() * spread * width
    return model.pack_event(q18(axis[0]), q18(axis[1]), q18(axis[2]), q18(cos_half), q18(width))


def point(rng, source, width, jitter_deg):
    """A cone of zero half-angle around a jittered source direction: a small blob."""
    el = math.degrees(math.asin(source[1])) + rng.normal() * jitter_deg
    az = math.degrees(math.atan2(source[0], source[2])) + rng.normal() * jitter_deg
    axis = direction(el, az)
    return model.pack_event(q18(axis[0]), q18(axis[1]), q18(axis[2]), q18(1.0), q18(width))


def source_at(y, x):
    return direction(*pixel_angles(y, x))


def cones(rng, sources, count, width=0.02):
    events = []
    for n in range(count):
        source = sources[n % len(sources)]
        events.append(cone(rng, source, rng.uniform(25.0, 60.0), width, spread=0.3))
    return events


# KERNELS

def gaussian_kernel(k, sigma, shift_y=0.0, shift_x=0.0, total=65535):
    c = (k - 1) >> 1
    grid = np.arange(k) - c
    weights = np.exp(-((grid[:, None] - shift_y) ** 2 + (grid[None, :] - shift_x) ** 2) / (2 * sigma * sigma))
    taps = np.floor(weights / weights.sum() * total).astype(np.int64)
    return np.minimum(taps, 65535)


def kernel_writes(taps):
    k = taps.shape[0]
    return [(16 * i + j, int(taps[i, j])) for i in range(k) for j in range(k)]


# CASES

class FrameSpec:
    def __init__(self, k, iterations, events, kernel=(), table_set=0, frame_number=1, repeat=1,
                 reset_before=False, checks=()):
        self.k = k
        self.iterations = iterations
        self.events = list(events)
        self.kernel = list(kernel)
        self.table_set = table_set
        self.frame_number = frame_number
        self.repeat = repeat
        self.reset_before = reset_before
        self.checks = checks


class CaseSpec:
    def __init__(self, name, tables, frames, notes=""):
        self.name = name
        self.tables = tables
        self.frames = frames
        self.notes = notes


def replay(case):
    """Run a case's frames through the model in the order that the bench sends them."""
    ram = [None] * 256
    outcomes = []
    for spec in case.frames:
        for address, value in spec.kernel:
            ram[address] = value
        used = [ram[16 * i + j] for i in range(spec.k) for j in range(spec.k)]
        assert None not in used, f"{case.name}: kernel tap used before it was written"
        frame = model.Frame()
        tables = case.tables[spec.table_set]
        for event in spec.events:
            frame.add(model.event_weights(tables, event), spec.repeat)
        taps = model.kernel_taps(ram, spec.k)
        result = model.deconvolve(frame.pixels, frame.total, frame.maximum, taps, spec.iterations)
        outcomes.append({"spec": spec, "frame": frame, "taps": taps, "result": result, "ram": list(ram),
                         "beats": model.image_beats(result, spec.iterations, spec.frame_number)})
    return outcomes


def run_checks(case, outcomes):
    failures = []
    for number, item in enumerate(outcomes):
        spec = item["spec"]
        for check in spec.checks:
            message = check(item)
            if message:
                failures.append(f"{case.name} frame {number}: {message}")
    return failures


def report_of(item):
    spec = item["spec"]
    return model.error_report(item["frame"].pixels, item["frame"].total, item["taps"], spec.iterations,
                              item["result"])


# MODEL CHECKS

def check_budget(item):
    if item["frame"].maximum < 4096:
        return f"F_max {item['frame'].maximum} below 4096, the error budget does not apply"
    report = report_of(item)
    if report["interior_error"] > 0.01:
        return f"interior error {report['interior_error']:.4f} over 1 %"
    if report["border_error"] > 0.02:
        return f"border error {report['border_error']:.4f} over 2 %"
    return None


def check_no_saturation(item):
    if item["result"].saturations:
        return f"{item['result'].saturations} ratio saturations, expected none"
    return None


def check_saturation(item):
    if not item["result"].saturations:
        return "no ratio saturation, expected some"
    return None


def check_flux(item):
    report = report_of(item)
    kept = report["fixed_flux"] / item["frame"].total
    if abs(kept - 1.0) > 0.01:
        return f"flux kept {kept:.4f}, expected within 1 %"
    return None


def check_point_source(item):
    report = report_of(item)
    fixed = divmod(report["fixed_peak"], 64)
    reference = divmod(report["reference_peak"], 64)
    frame = divmod(report["frame_peak"], 64)
    if fixed != reference:
        return f"peak at {fixed}, floating point at {reference}"
    if max(abs(fixed[0] - frame[0]), abs(fixed[1] - frame[1])) > 1:
        return f"peak moved from {frame} to {fixed}"
    if item["result"].estimate.max() == 0:
        return "result is blank"
    return None


def check_zero_denominator(item):
    trace = item["result"].trace
    if not any(step["zero_denominators"] for step in trace):
        return "no zero denominator"
    return None


def check_three_bit_estimate(item):
    # The first pass two then adds a bit length of three to the shift sum.
    if model.bit_length(item["result"].start_mantissa) != 3:
        return f"start mantissa {item['result'].start_mantissa} does not have three bits"
    if item["result"].trace[0]["v"] == 0:
        return "first pass two does not shift"
    return None


def check_low_shift(item):
    # Below 16 the low bits of f * 2^u are no longer zero and take part in the division.
    shifts = [step["u"] for step in item["result"].trace]
    if min(shifts) >= 16:
        return f"ratio shifts {shifts}, none below 16"
    return None


def check_frame_saturated(item):
    if not item["frame"].saturated or item["frame"].maximum != model.FRAME_FULL:
        return "frame did not saturate"
    return None


def check_kernel_change(item):
    # The case shows the latched K only if the taps of the old 15x15 kernel give another exponent.
    wide = model.kernel_taps(item["ram"], 15)
    if model.kernel_sums(wide)[2] == item["result"].qmin:
        return "Qmin of the 15x15 taps equals that of the latched K"
    frame = item["frame"]
    other = model.deconvolve(frame.pixels, frame.total, frame.maximum, wide, item["spec"].iterations)
    if other.trace[0]["xr"] == item["result"].trace[0]["xr"]:
        return "first ratio exponent does not depend on K"
    return None


def check_adjoint(rng):
    """Pass two must be the exact adjoint of pass one for every K."""
    failures = []
    for k in range(1, 16):
        taps = rng.integers(0, 65536, size=(k, k))
        first = rng.integers(0, 65536, size=model.PIXELS)
        second = rng.integers(0, 65536, size=model.PIXELS)
        forward = sum(int(a) * int(b) for a, b in zip(model.convolve(first, taps, adjoint=False), second))
        backward = sum(int(a) * int(b) for a, b in zip(first, model.convolve(second, taps, adjoint=True)))
        if forward != backward:
            failures.append(f"pass two is not the adjoint of pass one for K={k}")
    return failures


def build_cases():
    rng = np.random.default_rng(20261222)
    tables = grid_tables(gauss_table(2200))
    source_a = source_at(24, 40)
    source_b = source_at(44, 18)
    cases = []

    # workload: frame 0 counts before the close, frame 1 while frame 0 deconvolves
    skewed3 = gaussian_kernel(3, 0.7, 0.2, 0.35)
    cases.append(CaseSpec("workload", [tables], [
        FrameSpec(3, 1, cones(rng, [source_a, source_b], 4), kernel_writes(skewed3), frame_number=1,
                  checks=(check_budget, check_flux)),
        FrameSpec(3, 1, cones(rng, [source_a, source_b], 11), frame_number=2,
                  checks=(check_budget, check_flux)),
    ]))

    # back-pressure on the image link
    round3 = gaussian_kernel(3, 0.8)
    cases.append(CaseSpec("stalls", [tables], [
        FrameSpec(3, 1, cones(rng, [source_a, source_b], 5), kernel_writes(round3), frame_number=1,
                  checks=(check_budget, check_flux, check_no_saturation)),
    ]))

    # asymmetric and even kernels on a point source with cones through it
    source_c = source_at(32, 20)
    source_d = source_at(20, 45)
    skewed2 = gaussian_kernel(2, 0.6, 0.2, 0.6)
    skewed4 = gaussian_kernel(4, 0.8, 0.3, -0.4)
    cases.append(CaseSpec("asymmetric", [tables], [
        FrameSpec(2, 2, [point(rng, source_c, 0.0004, 0.3) for _ in range(2)] + cones(rng, [source_c], 4),
                  kernel_writes(skewed2), frame_number=1, checks=(check_point_source, check_flux, check_budget)),
        FrameSpec(4, 1, [point(rng, source_d, 0.0004, 0.3) for _ in range(3)] + cones(rng, [source_d], 3),
                  kernel_writes(skewed4), frame_number=2, checks=(check_point_source, check_flux, check_budget)),
    ]))

    # flat frame, where the border sees a cut kernel
    flat_tables = grid_tables([5000] * 32)
    cases.append(CaseSpec("flat", [flat_tables], [
        FrameSpec(3, 2, cones(rng, [source_a], 1), kernel_writes(round3), frame_number=1,
                  checks=(check_budget, check_no_saturation, check_flux)),
    ]))

    # core reset in a deconvolution and in a result, each followed by a clean frame
    cases.append(CaseSpec("core_reset", [tables], [
        FrameSpec(3, 1, cones(rng, [source_a], 3), kernel_writes(round3), frame_number=1),
        FrameSpec(1, 1, cones(rng, [source_b], 2), frame_number=1, reset_before=True),
        FrameSpec(3, 1, cones(rng, [source_a, source_b], 4), frame_number=1, reset_before=True,
                  checks=(check_budget, check_flux)),
    ]))

    # refused requests: the second frame uses the tables written during the first deconvolution
    other_tables = grid_tables(gauss_table(2500))
    cases.append(CaseSpec("refusals", [tables, other_tables], [
        FrameSpec(3, 1, cones(rng, [source_a, source_b], 4), kernel_writes(skewed3), frame_number=1,
                  checks=(check_budget,)),
        FrameSpec(2, 2, cones(rng, [source_b], 3), kernel_writes(skewed2)[:0], table_set=1,
                  frame_number=2, checks=(check_flux,)),
    ]))

    # resets across the bridge, around a frame with the smallest kernel
    cases.append(CaseSpec("resets", [tables], [
        FrameSpec(1, 1, cones(rng, [source_a], 2), [(0, 0x9000)], frame_number=1,
                  checks=(check_flux,)),
        FrameSpec(1, 2, cones(rng, [source_b], 2), [(0, 0xFFFF)], frame_number=1, reset_before=True,
                  checks=(check_flux,)),
    ]))

    # ratio limits: a zero quadrant, a light corner tap that saturates, an empty frame, a frame of
    # five counts, and heavy cones under a one-count kernel, which take the ratio shift below 16
    top_row = np.zeros((3, 3), dtype=np.int64)
    top_row[0] = [9000, 30000, 20000]
    light_corner = np.array([[22, 42050], [14899, 62413]], dtype=np.int64)
    single_count = grid_tables([1] + [0] * 31)
    heavy = grid_tables(gauss_table(65535))
    limits_rng = np.random.default_rng(4)
    cases.append(CaseSpec("ratio_limits", [tables, single_count, heavy], [
        FrameSpec(3, 1, cones(rng, [source_a], 2), kernel_writes(top_row), frame_number=1,
                  checks=(check_zero_denominator,)),
        FrameSpec(2, 2, cones(rng, [source_a, source_b], 4), kernel_writes(light_corner), frame_number=2,
                  checks=(check_saturation,)),
        FrameSpec(1, 1, [], frame_number=3),
        FrameSpec(3, 1, [point(limits_rng, source_a, 0.006, 0.0)], kernel_writes(round3), table_set=1,
                  frame_number=4, checks=(check_three_bit_estimate,)),
        FrameSpec(1, 2, cones(limits_rng, [source_a, source_b], 2), [(0, 1)], table_set=2, frame_number=5,
                  checks=(check_low_shift, check_flux, check_budget)),
    ]))

    # 3x3 kernel written over a 15x15 one
    wide15 = gaussian_kernel(15, 3.0, total=16000)
    cases.append(CaseSpec("kernel_change", [tables], [
        FrameSpec(3, 1, cones(rng, [source_a, source_b], 4), kernel_writes(wide15) + kernel_writes(skewed3),
                  frame_number=1, checks=(check_budget, check_flux, check_kernel_change)),
    ]))

    # largest kernel on a flat frame
    cases.append(CaseSpec("k15", [flat_tables], [
        FrameSpec(15, 1, cones(rng, [source_a], 1), kernel_writes(gaussian_kernel(15, 2.5)), frame_number=1,
                  checks=(check_budget, check_no_saturation, check_flux)),
    ]))

    # frame saturation after 65,538 events of full weight
    full_tables = grid_tables([0xFFFF] * 32)
    cases.append(CaseSpec("frame_saturation", [full_tables], [
        FrameSpec(1, 1, cones(rng, [source_a], 1), [(0, 0x8000)], frame_number=1, repeat=65538,
                  checks=(check_frame_saturated, check_budget)),
    ]))
    return cases


# FILES

def write_hex(path, width, values, comments=None):
    digits = (width + 3) // 4
    with open(path, "w") as handle:
        handle.write(f"// generated by {COMMAND}, do not edit\n")
        for index, value in enumerate(values):
            note = comments.get(index) if comments else None
            if note:
                handle.write(f"// {note}\n")
            handle.write(f"{value & ((1 << width) - 1):0{digits}x}\n")


def write_case(case, outcomes, root):
    folder = os.path.join(root, case.name)
    os.makedirs(folder, exist_ok=True)

    table_words = []
    table_notes = {}
    for number, tables in enumerate(case.tables):
        table_notes[len(table_words)] = f"table set {number}: ROW, COL, GAUSS"
        table_words += tables.register_words()
    write_hex(os.path.join(folder, "tables.hex"), 32, table_words, table_notes)

    kernel_words = []
    event_words = []
    beat_words = []
    records = [[MAGIC << 32 | len(outcomes)] + [0] * 15]
    kernel_notes = {}
    event_notes = {}
    beat_notes = {}
    for number, item in enumerate(outcomes):
        spec = item["spec"]
        frame = item["frame"]
        result = item["result"]
        kernel_notes[len(kernel_words)] = f"frame {number}: address, tap"
        event_notes[len(event_words)] = f"frame {number}"
        beat_notes[len(beat_words)] = f"frame {number}: header, then 1024 pixel beats"
        flags = int(frame.saturated) | int(result.ratio_saturated) << 1
        records.append([spec.k, spec.iterations, spec.table_set, len(kernel_words), len(spec.kernel),
                        len(event_words), len(spec.events), frame.events, frame.total, frame.maximum,
                        result.saturations, flags, spec.frame_number, result.exponent & 0xFFFF, spec.repeat,
                        len(beat_words)])
        kernel_words += [address << 16 | value for address, value in spec.kernel]
        event_words += spec.events
        beat_words += item["beats"]
    write_hex(os.path.join(folder, "kernel.hex"), 24, kernel_words or [0], kernel_notes)
    write_hex(os.path.join(folder, "events.hex"), 96, event_words, event_notes)
    write_hex(os.path.join(folder, "beats.hex"), 64, beat_words, beat_notes)
    record_notes = {16 * (n + 1): f"frame {n}: K, iterations, table set, kernel start, kernel count, event start,"
                    " event count, FRAME_EVENTS, F_sum, F_max, saturations, flags, frame number, x_e, repeat,"
                    " beat start" for n in range(len(outcomes))}
    record_notes[0] = "magic and frame count"
    write_hex(os.path.join(folder, "frames.hex"), 64, [w for record in records for w in record], record_notes)


def print_report(case, outcomes):
    print(f"case {case.name}")
    for number, item in enumerate(outcomes):
        spec = item["spec"]
        frame = item["frame"]
        result = item["result"]
        report = report_of(item)
        print(f"  frame {number}: K={spec.k} iterations={spec.iterations} events={frame.events}"
              f" F_sum={frame.total} F_max={frame.maximum} frame saturated={int(frame.saturated)}")
        print(f"    kernel S={result.kernel_sum} quadrants={result.quadrants} Qmin={result.qmin}"
              f" m0={result.start_mantissa}")
        for step in result.trace:
            print(f"    iteration {step['n']}: x_r={step['xr']} u={step['u']} M_r={step['mr_max']}"
                  f" v={step['v']} x_e={step['xe']} M_e={step['me_max']}"
                  f" zero denominators={step['zero_denominators']}")
        print(f"    ratio saturations={result.saturations} x_e={result.exponent}")
        applies = "applies" if frame.maximum >= 4096 else "does not apply, F_max below 4096"
        print(f"    error against floating point: interior {100 * report['interior_error']:.3f} % (1 %),"
              f" border {100 * report['border_error']:.3f} % (2 %) over width {report['border_width']};"
              f" budget {applies}")
        print(f"    flux: result {report['fixed_flux']:.1f}, floating point {report['reference_flux']:.1f},"
              f" frame {frame.total}")
        print(f"    peak (row, column): result {divmod(report['fixed_peak'], 64)}, floating point"
              f" {divmod(report['reference_peak'], 64)}, frame {divmod(report['frame_peak'], 64)}")


def main():
    parser = argparse.ArgumentParser(description="write the bench cases and check them against the model")
    parser.add_argument("--report", metavar="CASE", help="print the figures of one case and write nothing")
    parser.add_argument("--out", default=CASE_ROOT, help="case folder root")
    args = parser.parse_args()

    failures = check_adjoint(np.random.default_rng(1))
    for case in build_cases():
        if args.report and case.name != args.report:
            continue
        outcomes = replay(case)
        failures += run_checks(case, outcomes)
        if args.report:
            print_report(case, outcomes)
        else:
            write_case(case, outcomes, args.out)
            print(f"wrote {case.name}: {len(outcomes)} frames")
    for failure in failures:
        print(f"CHECK FAILED {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
