import argparse
import math
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import clutter_model as model

RINGS = 128
RING_PATCHES = 16
FIELD_OF_VIEW = 60.0
PREDICTED_LANES = (3, 4, 5)
PREDICTED_ENTRIES = (16, 20, 22, 24)
COMMAND = "python3 model/make_cases.py"


def fixed_point(value, fraction_bits, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, round(value * (1 << fraction_bits))))


# ROAD SCENE

def road_patches(mount_degrees=0.0, sensor_x=3.7, sensor_y=0.0, seed=1):
    """Range-sorted rings, 16 patches a ring evenly over +-60 degrees of the sensor's boresight."""
    rng = np.random.default_rng(seed)
    patches = []
    for ring in range(RINGS):
        for j in range(RING_PATCHES):
            azimuth = math.radians(-FIELD_OF_VIEW + 2 * FIELD_OF_VIEW * (j + 0.5) / RING_PATCHES)
            ux = math.cos(azimuth)
            uy = math.sin(azimuth)

            # the yaw term projects the sensor's offset from the rotation centre
            heading = azimuth + math.radians(mount_degrees)
            lever = sensor_x * math.sin(heading) - sensor_y * math.cos(heading)

            # range loss and two-way antenna gain folded into the amplitude
            loss = (24.0 / (24.0 + ring)) ** 2
            gain = math.cos(azimuth) ** 2
            speckle = rng.rayleigh(0.8)
            amplitude = max(1, min(4095, round(4095 * loss * gain * speckle)))

            patches.append(model.Patch(
                range_bin=ring,
                amplitude=amplitude,
                ux=fixed_point(ux, 10, 12),
                uy=fixed_point(uy, 10, 12),
                lever=fixed_point(lever, 5, 12),
                bounce=(True, True),
            ))
    return patches


def ego(scene_speed, mount_degrees, yaw_rate, lateral=0.0):
    """Ego velocity in the sensor frame, as vx, vy (Q8.7) and yaw (Q3.12)."""
    mount = math.radians(mount_degrees)
    vx = scene_speed * math.cos(mount) + lateral * math.sin(mount)
    vy = -scene_speed * math.sin(mount) + lateral * math.cos(mount)
    return fixed_point(vx, 7, 16), fixed_point(vy, 7, 16), fixed_point(yaw_rate, 12, 16)


def road_scene():
    vx, vy, yaw = ego(25.0, 0.0, 0.05, lateral=0.3)
    return model.Scene(
        patches=road_patches(),
        vx=vx, vy=vy, yaw=yaw,
        bin_factor=fixed_point(1.25, 12, 17),
        reflectors=(
            model.Reflector(range_offset=3, doppler_offset=2, coefficient=96, enable=True),
            model.Reflector(range_offset=7, doppler_offset=-4, coefficient=48, enable=True),
        ),
    )


def road_offset4_scene():
    scene = road_scene()
    scene.reflectors = (
        model.Reflector(range_offset=4, doppler_offset=2, coefficient=96, enable=True),
        model.Reflector(range_offset=8, doppler_offset=-4, coefficient=48, enable=True),
    )
    return scene


def rings_wide_scene():
    """Side-looking sensor at 30 m/s with 0.5 m/s bins, so each ring covers all 32 Doppler bins."""
    vx, vy, yaw = ego(30.0, 90.0, 0.0)
    return model.Scene(
        patches=road_patches(mount_degrees=90.0, sensor_x=0.0, seed=2),
        vx=vx, vy=vy, yaw=yaw,
        bin_factor=fixed_point(2.0, 12, 17),
        reflectors=(
            model.Reflector(range_offset=4, doppler_offset=1, coefficient=96, enable=True),
            model.Reflector(range_offset=8, doppler_offset=-2, coefficient=48, enable=True),
        ),
    )


def road_side_scene():
    """Sensor 1.5 m ahead of the rear axle, looking 50 to 130 degrees off the direction of travel."""
    patches = []
    for ring in range(RINGS):
        amplitude = max(1, 150000 // (50 + ring))
        for k in range(RING_PATCHES):
            azimuth = math.radians(50 + 80 * k / (RING_PATCHES - 1))
            patches.append(model.Patch(
                range_bin=ring,
                amplitude=amplitude,
                ux=round(1023 * math.cos(azimuth)),
                uy=round(1023 * math.sin(azimuth)),
                lever=round(48 * math.sin(azimuth)),
                bounce=(True, True),
            ))
    return model.Scene(
        patches=patches,
        vx=2560, vy=0, yaw=410,
        bin_factor=0x2000,
        reflectors=(
            model.Reflector.from_register(0x01640104),
            model.Reflector.from_register(0x013C3E08),
        ),
    )


# RANDOM SCENE

def random_scene(seed=7):
    """Uniform fields, so paths leave the range window and wrap in Doppler at both ends."""
    rng = np.random.default_rng(seed)
    patches = []
    for _ in range(model.PATCHES):
        patches.append(model.Patch(
            range_bin=int(rng.integers(0, 128)),
            amplitude=int(rng.choice([0, 4095, int(rng.integers(1, 4096))], p=[0.02, 0.03, 0.95])),
            ux=int(rng.integers(-2048, 2048)),
            uy=int(rng.integers(-2048, 2048)),
            lever=int(rng.integers(-2048, 2048)),
            bounce=(bool(rng.integers(0, 2)), bool(rng.integers(0, 2))),
        ))
    return model.Scene(
        patches=patches,
        vx=int(rng.integers(-32768, 32768)),
        vy=int(rng.integers(-32768, 32768)),
        yaw=int(rng.integers(-32768, 32768)),
        bin_factor=int(rng.integers(0, 65536)),
        reflectors=(
            model.Reflector(range_offset=-3, doppler_offset=31, coefficient=255, enable=True),
            model.Reflector(range_offset=5, doppler_offset=-32, coefficient=1, enable=True),
        ),
    )


CASES = {
    "road": road_scene,
    "road_offset4": road_offset4_scene,
    "rings_wide": rings_wide_scene,
    "road_side": road_side_scene,
    "random": random_scene,
}

ROAD_CASES = ("road", "road_offset4", "rings_wide", "road_side")


# FILE WRITERS

def write_patches(path, scene):
    lines = [f"// {COMMAND}"]
    lines += [f"{patch.encode():016x}" for patch in scene.patches]
    path.write_text("\n".join(lines) + "\n")


def write_parameters(path, scene, lengths):
    lines = [
        f"// {COMMAND}",
        f"{scene.vx & 0xFFFF:08x} // ego vx",
        f"{scene.vy & 0xFFFF:08x} // ego vy",
        f"{scene.yaw & 0xFFFF:08x} // ego yaw",
        f"{scene.bin_factor:08x} // bin factor",
        f"{scene.reflectors[0].register():08x} // reflector 0",
        f"{scene.reflectors[1].register():08x} // reflector 1",
    ]
    for (lanes, entries), length in lengths.items():
        lines.append(f"{length:08x} // model chirp length at LANES={lanes} ENTRIES={entries}")
    path.write_text("\n".join(lines) + "\n")


def write_map(path, scene):
    lines = [f"// {COMMAND}"]
    lines += [f"{beat:064x}" for beat in model.map_beats(model.expected_map(scene))]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    arguments = parser.parse_args()

    for name, build in CASES.items():
        scene = build()
        folder = Path(arguments.out) / name
        folder.mkdir(parents=True, exist_ok=True)

        reference = model.expected_map(scene)
        lengths = {}
        for lanes in PREDICTED_LANES:
            for entries in PREDICTED_ENTRIES:
                estimate = model.simulate_chirp(scene, lanes, entries)
                if not np.array_equal(estimate.bank_map, reference):
                    raise SystemExit(f"{name}: cycle model map differs from the reference map at LANES={lanes} ENTRIES={entries}")
                lengths[(lanes, entries)] = estimate.length

        write_patches(folder / "patches.hex", scene)
        write_parameters(folder / "params.hex", scene, lengths)
        write_map(folder / "map.hex", scene)
        print(name, " ".join(f"{lanes}/{entries}:{length}" for (lanes, entries), length in lengths.items()))


if __name__ == "__main__":
    main()
