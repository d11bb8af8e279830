import argparse
import itertools
import math
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import numpy as np

import clutter_model as model
import make_cases

LANE_COUNTS = (3, 4, 5)
ENTRY_COUNTS = (16, 20, 22, 24, 26, 28, 30, 32)
RTL_ENTRIES = 28
TARGET = 3900
MARGIN_LIMIT = 3700
COMMAND = "python3 model/sizing.py"


def wide_variant(speed, mount, doppler_offsets):
    scene = make_cases.rings_wide_scene()
    scene.vx, scene.vy, scene.yaw = make_cases.ego(speed, mount, 0.0)
    scene.patches = make_cases.road_patches(mount_degrees=mount, sensor_x=0.0, seed=2)
    scene.reflectors = (
        model.Reflector(range_offset=4, doppler_offset=doppler_offsets[0], coefficient=96, enable=True),
        model.Reflector(range_offset=8, doppler_offset=doppler_offsets[1], coefficient=48, enable=True),
    )
    return scene


WIDE_VARIANTS = list(itertools.product((28.0, 30.0, 32.0), (70.0, 90.0), ((1, -2), (0, 0), (3, -3))))


# ROAD GRIDS

GRID_SCENES = 800
GRID_SEED = 3
RING_ORDERS = ("ascending", "descending", "serpentine", "shuffled", "interleaved", "strided")


def ring_sizes(rng, step):
    """Patches a ring, summing to 2,048 over at most 128 / step rings."""
    most = model.RANGE_BINS // step
    layout = rng.choice(("uniform", "growing", "random"))
    if layout == "uniform":
        per_ring = int(rng.choice([n for n in (16, 32, 64, 128) if model.PATCHES // n <= most]))
        return [per_ring] * (model.PATCHES // per_ring)

    rings = int(rng.integers(most // 2, most + 1))
    if layout == "growing":
        weights = np.arange(rings) + rng.uniform(1.0, 8.0)
    else:
        weights = rng.lognormal(0.0, 0.5, rings)
    sizes = np.maximum(1, np.floor(model.PATCHES * weights / weights.sum())).astype(int)

    # settle the rounding on the largest rings
    surplus = model.PATCHES - int(sizes.sum())
    for ring in np.argsort(-sizes)[:abs(surplus)]:
        sizes[ring] += 1 if surplus > 0 else -1
    return [int(size) for size in sizes]


def ring_order(rng, order, ring, size):
    indices = list(range(size))
    if order == "descending" or (order == "serpentine" and ring % 2):
        indices.reverse()
    elif order == "shuffled":
        rng.shuffle(indices)
    elif order == "interleaved":
        indices = indices[0::2] + indices[1::2]
    elif order == "strided":
        stride = int(rng.choice((3, 5, 7)))
        indices.sort(key=lambda k: ((k * stride) % size, k))
    return indices


def road_grid(index):
    """Range-sorted road grid, drawn from its own seed so that any grid can be rebuilt alone."""
    rng = np.random.default_rng([GRID_SEED, index])

    # Even grids put all three paths of every ring into one bank, the layout that loads a merge buffer most.
    one_bank = index % 2 == 0
    step = 4 if one_bank else int(rng.choice((1, 2, 4)))
    sizes = ring_sizes(rng, step)
    first = int(rng.integers(0, model.RANGE_BINS - (len(sizes) - 1) * step))

    # sensor and ego motion
    mount = rng.uniform(0.0, 360.0)
    field_of_view = rng.choice((rng.uniform(10.0, 180.0), 80.0, 120.0, 160.0))
    order = rng.choice(RING_ORDERS)
    sensor_x = rng.uniform(-4.0, 4.0)
    sensor_y = rng.uniform(-2.0, 2.0)
    speed = rng.uniform(0.0, 45.0)
    direction = math.radians(rng.uniform(0.0, 360.0))
    yaw_rate = rng.uniform(-0.6, 0.6)
    bin_factor = rng.choice((2.0 ** rng.uniform(-2.0, 3.0), 1.0, 2.0, 4.0, 8.0))

    # reflectors
    if one_bank or rng.random() < 0.5:
        range_offsets = 4 * rng.integers(-4, 5, 2)
    else:
        range_offsets = rng.integers(-16, 17, 2)
    doppler_offsets = rng.integers(-32, 32, 2)
    coefficients = rng.integers(16, 256, 2)

    patches = []
    for ring, size in enumerate(sizes):
        range_bin = first + ring * step
        amplitude = max(1, 150000 // (50 + range_bin))
        for k in ring_order(rng, order, ring, size):
            azimuth = math.radians(field_of_view * ((k + 0.5) / size - 0.5))
            heading = azimuth + math.radians(mount)
            patches.append(model.Patch(
                range_bin=range_bin,
                amplitude=amplitude,
                ux=make_cases.fixed_point(math.cos(azimuth), 10, 12),
                uy=make_cases.fixed_point(math.sin(azimuth), 10, 12),
                lever=make_cases.fixed_point(sensor_x * math.sin(heading) - sensor_y * math.cos(heading), 5, 12),
                bounce=(True, True),
            ))

    vx, vy, yaw = make_cases.ego(speed * math.cos(direction), mount, yaw_rate, lateral=speed * math.sin(direction))
    return model.Scene(
        patches=patches,
        vx=vx, vy=vy, yaw=yaw,
        bin_factor=make_cases.fixed_point(bin_factor, 12, 17),
        reflectors=tuple(
            model.Reflector(range_offset=int(range_offsets[i]), doppler_offset=int(doppler_offsets[i]),
                            coefficient=int(coefficients[i]), enable=True)
            for i in range(2)),
    )


# CHIRP RUNS

def build(name, variant=None):
    if variant is None:
        return make_cases.CASES[name]()
    if name == "road_grids":
        return road_grid(variant)
    return wide_variant(*WIDE_VARIANTS[variant])


def run(job):
    name, variant, lanes = job
    scene = build(name, variant)
    results = {}
    for entries in ENTRY_COUNTS:
        estimate = model.simulate_chirp(scene, lanes, entries)
        results[entries] = (estimate.length, estimate.stall_cycles)
    return job, results


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent / "sizing.rst"))
    parser.add_argument("--jobs", type=int, default=8)
    arguments = parser.parse_args()

    families = {"rings_wide_variants": len(WIDE_VARIANTS), "road_grids": GRID_SCENES}
    jobs = []
    for lanes in LANE_COUNTS:
        for name in list(make_cases.ROAD_CASES) + ["random"]:
            jobs.append((name, None, lanes))
        for name, scenes in families.items():
            for variant in range(scenes):
                jobs.append((name, variant, lanes))

    with ProcessPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(run, jobs))

    lengths = {}
    stalls = {}
    worst = {}
    for (name, variant, lanes), chirps in results:
        for entries, (length, stall) in chirps.items():
            key = (name, lanes, entries)
            if key not in lengths or length > lengths[key]:
                lengths[key] = length
                stalls[key] = stall
                worst[key] = variant

    road_names = list(make_cases.ROAD_CASES) + list(families)
    chosen = {}
    for lanes in LANE_COUNTS:
        for entries in ENTRY_COUNTS:
            if all(lengths[(name, lanes, entries)] <= MARGIN_LIMIT for name in road_names):
                chosen[lanes] = entries
                break

    header = ["case", "LANES"] + [f"E={entries}" for entries in ENTRY_COUNTS]
    rows = []
    for name in road_names + ["random"]:
        for lanes in LANE_COUNTS:
            rows.append([name, lanes] + [lengths[(name, lanes, entries)] for entries in ENTRY_COUNTS])

    stall_rows = []
    for name in road_names:
        for lanes in LANE_COUNTS:
            stall_rows.append([name, lanes] + [stalls[(name, lanes, entries)] for entries in ENTRY_COUNTS])

    choice_rows = []
    for lanes in LANE_COUNTS:
        entries = chosen.get(lanes)
        choice_rows.append([lanes, entries if entries else "none"])

    lines = [
        f".. generated by {COMMAND}",
        "",
        "Merge buffer sizing",
        "===================",
        "",
        "The table gives the chirp length in core cycles from the cycle-level model, for each case, lane count",
        "and merge-buffer depth (E, entries a bank).",
        f"The rows for rings_wide_variants give the worst of {len(WIDE_VARIANTS)} scenes of the all-Doppler ring case",
        "(28, 30 and 32 m/s, sensor mounted at 70 and 90 degrees, three pairs of reflector Doppler offsets).",
        f"The rows for road_grids give the worst of {GRID_SCENES} seeded road grids of 2,048 range-sorted patches, with",
        "ring sizes, range steps of 1, 2 and 4 bins, sensor heading, field of view, order within a ring, ego motion,",
        "bin factor (0.25 to 8) and reflector offsets drawn at random. In every second grid all three paths of a",
        "ring fall in one bank (range step 4, both reflector range offsets multiples of 4). The grids sample the",
        "road scenes and do not bound them.",
        "The random case is not a road scene and is shown for comparison only.",
        "",
    ]
    lines += rst_table(header, rows)
    lines += [
        "",
        "Stall cycles of the worst scene in each road case:",
        "",
    ]
    lines += rst_table(header, stall_rows)
    lines += [
        "",
        f"A depth qualifies when every road case closes within {MARGIN_LIMIT} cycles, which keeps {TARGET - MARGIN_LIMIT} cycles",
        f"of margin to the {TARGET}-cycle target. The smallest qualifying depth is:",
        "",
    ]
    lines += rst_table(["LANES", "smallest E"], choice_rows)
    lines += [
        "",
        f"The worst road grids at the RTL depth of {RTL_ENTRIES} entries, numbered as road_grid() takes them, are:",
        "",
    ]
    lines += rst_table(
        ["LANES", "grid", "cycles"],
        [[lanes, worst[("road_grids", lanes, RTL_ENTRIES)], lengths[("road_grids", lanes, RTL_ENTRIES)]] for lanes in LANE_COUNTS])
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
