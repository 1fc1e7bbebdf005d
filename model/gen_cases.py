#!/usr/bin/env python3
"""Writes the integrator's test cases to tests/cases/."""

import cmath
import math
import random
import sys
from dataclasses import dataclass
from pathlib import Path

# Keep the source tree free of bytecode caches
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

import mfi_model as model
from mfi_model import BINS, CELLS, ENTRIES, FRAMES, HYPS

WAVELENGTH = 3.9e-3


# Doppler model
# Hypothesis h is the radial velocity v = (h - 128) * step, and frame f has chirp period T_f and starts at t_f.
# Entry (h, f) holds the bin round(2v / wavelength * 128 T_f) mod 128 and the rotor exp(-j 2 pi (2v / wavelength) t_f).

@dataclass
class Doppler:
    chirp_periods: tuple
    velocity_step: float

    def frame_start(self, frame):
        return sum(BINS * period for period in self.chirp_periods[:frame])

    def frequency(self, hyp):
        return 2 * (hyp - HYPS // 2) * self.velocity_step / WAVELENGTH

    def bin_index(self, hyp, frame):
        return round(self.frequency(hyp) * BINS * self.chirp_periods[frame]) % BINS

    def phase(self, hyp, frame):
        return 2 * math.pi * self.frequency(hyp) * self.frame_start(frame)

    def table(self):
        table = []
        for hyp in range(HYPS):
            for frame in range(FRAMES):
                rotor = cmath.exp(-1j * self.phase(hyp, frame))
                table.append(model.pack_entry(self.bin_index(hyp, frame), fraction(rotor.real), fraction(rotor.imag)))
        return table


def fraction(value):
    return max(-2048, min(2047, round(2048 * value)))


def full_scale(value):
    return max(-32768, min(32767, round(value)))


def empty_samples():
    return [[[0] * BINS for _ in range(CELLS)] for _ in range(FRAMES)]


# Random windows

def noise_window(rng, sigma):
    return [[[complex(rng.gauss(0, sigma), rng.gauss(0, sigma)) for _ in range(BINS)]
             for _ in range(CELLS)] for _ in range(FRAMES)]


def add_target(window, doppler, cell, hyp, amplitude, phase):
    for frame in range(FRAMES):
        bin_index = doppler.bin_index(hyp, frame)
        window[frame][cell][bin_index] += amplitude * cmath.exp(1j * (phase + doppler.phase(hyp, frame)))


def sample_words(window):
    return [[[model.pack_sample(full_scale(value.real), full_scale(value.imag)) for value in cell]
             for cell in frame] for frame in window]


def target_window(seed, doppler, sigma, targets):
    rng = random.Random(seed)
    window = noise_window(rng, sigma)
    for target in targets:
        add_target(window, doppler, *target)
    return sample_words(window)


def expect_peaks(name, results, peaks):
    """Guards the intent of a case, so a change of the generator can't silently weaken it."""
    for cell, want in peaks.items():
        _, hyp, mag = model.split_result(results[cell])
        got = (hyp, mag) if isinstance(want, tuple) else hyp
        if got != want:
            raise RuntimeError(f"{name}: cell {cell} peaks at {got}, intended {want}")


def window_a():
    doppler = Doppler((20.0e-6, 22.4e-6, 25.6e-6, 28.8e-6), 0.35)
    table = doppler.table()
    targets = [(3, 40, 6000, 0.7), (3, 181, 3000, 2.0), (8, 0, 4000, 1.0), (12, 128, 8000, -1.1),
               (20, 7, 5000, 0.3), (27, 250, 7000, 2.9), (31, 96, 2500, -2.4)]
    samples = target_window(1, doppler, 300, targets)
    results = model.integrate(samples, table)
    expect_peaks("window_a", results, {3: 40, 8: 0, 12: 128, 20: 7, 27: 250, 31: 96})
    return table, samples, results


def window_b():
    doppler = Doppler((25.0e-6, 21.0e-6, 29.5e-6, 23.5e-6), 0.3)
    table = doppler.table()
    targets = [(0, 255, 9000, 0.2), (9, 64, 5000, -0.8), (15, 200, 3500, 1.7), (16, 1, 6000, -2.2),
               (24, 128, 7500, 0.9), (24, 140, 6000, 1.4), (30, 33, 4000, 3.0)]
    samples = target_window(2, doppler, 400, targets)
    results = model.integrate(samples, table)
    expect_peaks("window_b", results, {0: 255, 9: 64, 15: 200, 16: 1, 24: 128, 30: 33})
    return table, samples, results


# Extremes window
# Special hypotheses read bins below 64, each from its own slot, and the
# others read bins 64 to 127. Cells that test one rule hold data only in
# the bins of that rule's hypotheses.

HYP_FIRST = 0
HYP_TIE = 17
HYP_HALF = 50
HYP_SAME = 100
HYP_MAX = 200
HYP_TIE_TURNED = 230
HYP_LAST = 255

TIE_ROTORS = [(1448, 1448), (2047, 0), (-2048, 0), (0, 2047)]

SPECIALS = {
    HYP_FIRST: (0, [(2047, 0), (0, 2047), (-2048, 0), (0, -2048)]),
    HYP_TIE: (1, TIE_ROTORS),
    HYP_HALF: (2, [(1024, 0)] * FRAMES),
    HYP_SAME: (3, [(-2048, 0), (0, -2048), (2047, 2047), (-1448, 1448)]),
    HYP_SAME + 1: (3, [(-2048, 0), (0, -2048), (2047, 2047), (-1448, 1448)]),
    HYP_MAX: (4, [(-2048, -2048)] * FRAMES),
    HYP_TIE_TURNED: (1, [(-sin, cos) for cos, sin in TIE_ROTORS]),
    HYP_LAST: (5, [(2047, -2048), (-2048, 2047), (2047, 2047), (-2048, -2048)]),
}


def slot_bin(slot, frame):
    return 2 * slot + 16 * frame


def random_rotor_part(rng):
    return rng.choice([2047, -2048, rng.randint(-2048, 2047)])


def extremes_table(rng):
    table = []
    for hyp in range(HYPS):
        for frame in range(FRAMES):
            reserved = rng.getrandbits(1)
            if hyp in SPECIALS:
                slot, rotors = SPECIALS[hyp]
                cos, sin = rotors[frame]
                table.append(model.pack_entry(slot_bin(slot, frame), cos, sin, reserved))
            else:
                bin_index = rng.randint(BINS // 2, BINS - 1)
                table.append(model.pack_entry(bin_index, random_rotor_part(rng), random_rotor_part(rng), reserved))
    return table


def fill_cell(samples, cell, frames, i, q):
    for frame in frames:
        samples[frame][cell] = [model.pack_sample(i, q)] * BINS


def fill_slot(samples, cell, slot, values):
    for frame in range(FRAMES):
        samples[frame][cell][slot_bin(slot, frame)] = model.pack_sample(*values(frame))


def extremes_samples(rng):
    samples = empty_samples()
    full = [32767, -32768]
    moderate = lambda frame: (rng.randint(-20000, 20000), rng.randint(-20000, 20000))
    extreme = lambda frame: (rng.choice(full), rng.choice(full))

    for base in (0, 16):
        # I = Q = -32768 under rotor -2048 - 2048j gives rQ = 2**27 in every frame
        fill_cell(samples, base + 1, range(FRAMES), -32768, -32768)
        fill_cell(samples, base + 2, range(FRAMES), -32768 if base == 0 else 32767, 32767 if base == 0 else -32768)
        fill_slot(samples, base + 3, SPECIALS[HYP_TIE][0], moderate)
        fill_slot(samples, base + 4, SPECIALS[HYP_SAME][0], extreme)
        fill_slot(samples, base + 7, SPECIALS[HYP_LAST][0], extreme)
        fill_slot(samples, base + 8, SPECIALS[HYP_FIRST][0], extreme)

        # The corner in one frame only, so that a wrapped rQ changes the sum
        corner_frame = 0 if base == 0 else 3
        fill_cell(samples, base + 9, range(FRAMES), -16384, -16384)
        fill_cell(samples, base + 9, [corner_frame], -32768, -32768)

        for cell in list(range(base + 10, base + 16)):
            if cell != CELLS - 1:
                for frame in range(FRAMES):
                    samples[frame][cell] = [model.pack_sample(*extreme(frame)) for _ in range(BINS)]

    # 1616 * 1024 = 50.5 * 2**15, so these peaks sit on a rounding half
    half_bin = slot_bin(SPECIALS[HYP_HALF][0], 0)
    for cell, i, q in [(5, 1616, 1616), (6, -1616, -1616), (21, 1616, -1616), (22, -1616, 1616)]:
        samples[0][cell][half_bin] = model.pack_sample(i, q)
    return samples


def extremes():
    rng = random.Random(4)
    table = extremes_table(rng)
    samples = extremes_samples(rng)
    results = model.integrate(samples, table)

    corner = 5 * 2**26 // 2**15
    peaks = {}
    for base in (0, 16):
        peaks.update({
            base + 3: HYP_TIE,
            base + 4: HYP_SAME, base + 7: HYP_LAST, base + 8: HYP_FIRST, base + 9: (HYP_MAX, corner**2),
        })
    peaks.update({0: (0, 0), 16: (0, 0), 31: (0, 0), 5: (HYP_HALF, 2 * 51**2), 6: (HYP_HALF, 2 * 50**2),
                  21: (HYP_HALF, 51**2 + 50**2), 22: (HYP_HALF, 51**2 + 50**2)})
    expect_peaks("extremes", results, peaks)

    for cell in (3, 19, 4, 20):
        mags = model.cell_magnitudes(samples, table, cell)
        if mags[HYP_TIE] != mags[HYP_TIE_TURNED] or mags[HYP_SAME] != mags[HYP_SAME + 1]:
            raise RuntimeError(f"extremes: cell {cell} has no tie")
    # Saturation at several hypotheses, so the earliest saturated one is the peak
    for cell in (1, 2, 17, 18):
        mags = model.cell_magnitudes(samples, table, cell)
        saturated = [hyp for hyp in range(HYPS) if mags[hyp] == model.MAG_MAX]
        if HYP_MAX not in saturated or model.split_result(results[cell])[1:] != (saturated[0], model.MAG_MAX):
            raise RuntimeError(f"extremes: cell {cell} does not saturate as intended")
        if saturated[0] == HYP_MAX:
            raise RuntimeError(f"extremes: cell {cell} has no earlier saturated hypothesis")
    for cell in (8, 24):
        if model.split_result(results[cell])[2] == 0:
            raise RuntimeError(f"extremes: cell {cell} peaks at zero")
    return table, samples, results


# Masked table writes
# The writes first set the whole table to a start state in which the
# written hypotheses hold junk, then bring those entries to the final
# table with full, half, byte and empty strobes. Unselected bytes of
# pwdata carry junk, so a write that ignored pstrb would leave it behind.

def merge(final, junk, strobe):
    mask = sum(0xFF << (8 * byte) for byte in range(4) if strobe >> byte & 1)
    return (final & mask) | (junk & ~mask & 0xFFFFFFFF)


def masked_updates(rng, final):
    # (hypothesis, frame, strobe, data source) in write order
    plan = []
    plan += [(5, 0, 0xF, "final"), (5, 1, 0xF, "final"), (5, 3, 0xF, "final"), (5, 2, 0xF, "final")]
    for frame in range(FRAMES):
        plan += [(6, frame, 1 << byte, "final") for byte in (2, 0, 3, 1)]
    for frame, order in enumerate([(0x3, 0xC), (0xC, 0x3), (0x5, 0xA), (0xA, 0x5)]):
        plan += [(77, frame, strobe, "final") for strobe in order]
    for frame in range(FRAMES):
        plan += [(130, frame, 0xF, "junk"), (130, frame, 0x7, "final"), (130, frame, 0x0, "junk"),
                 (130, frame, 0x8, "final"), (130, frame, 0x0, "junk")]
    plan += [(131, 1, 0x4, "final"), (131, 0, 0x4, "final"), (131, 1, 0xB, "final"), (131, 0, 0xB, "final"),
             (131, 3, 0xE, "final"), (131, 2, 0xF, "final"), (131, 3, 0x1, "final")]
    for frame in range(FRAMES):
        plan += [(254, frame, 0x8, "final"), (254, frame, 0x7, "final")]

    writes = []
    for hyp, frame, strobe, source in plan:
        junk = rng.getrandbits(32)
        data = merge(final[FRAMES * hyp + frame], junk, strobe) if source == "final" else junk
        writes.append(model.pack_write(model.table_address(hyp, frame), data, strobe))
    return writes


def masked_writes():
    rng = random.Random(5)
    doppler = Doppler((18.0e-6, 24.0e-6, 21.0e-6, 27.0e-6), 0.4)
    written = [5, 6, 77, 130, 131, 254]

    final = doppler.table()
    for index in rng.sample(range(ENTRIES), 40) + [FRAMES * 254 + frame for frame in range(FRAMES)]:
        final[index] |= 1 << 31

    start = list(final)
    for hyp in written:
        for frame in range(FRAMES):
            start[FRAMES * hyp + frame] = rng.getrandbits(32)

    writes = [model.pack_write(model.table_address(index // FRAMES, index % FRAMES), word, 0xF)
              for index, word in enumerate(start)]
    writes += masked_updates(rng, final)
    if model.table_from_writes(writes) != final:
        raise RuntimeError("masked_writes: the writes do not give the final table")

    cells = [2, 11, 19, 28, 7, 24]
    targets = [(cell, hyp, 6000, 0.5 * cell) for cell, hyp in zip(cells, written)]
    samples = target_window(3, doppler, 300, targets)
    results = model.integrate(samples, final)
    expect_peaks("masked_writes", results, dict(zip(cells, written)))

    # Faulty tables: the updates lost, pstrb ignored, and both frames of a
    # macro word written with the same data
    unmasked = [model.pack_write(address, data, 0xF) for address, data, _ in map(model.split_write, writes)]
    faults = [(start, cells), (model.table_from_writes(unmasked), cells[1:]), (whole_word_table(writes), cells[:1])]
    for table, exposed in faults:
        wrong = model.integrate(samples, table)
        if any(wrong[cell] == results[cell] for cell in exposed):
            raise RuntimeError("masked_writes: a target cell does not depend on the masked writes")
    return final, samples, results, writes


def whole_word_table(writes):
    table = [0] * ENTRIES
    for address, data, _ in map(model.split_write, writes):
        index = (address >> 2) & (ENTRIES - 1)
        table[index] = table[index ^ 1] = data
    return table


# Files

def window_files(name, table, samples, results):
    return {
        f"{name}.table.hex": model.hex_text(table, 8),
        f"{name}.beats.hex": model.hex_text(model.beats_from_samples(samples), 16),
        f"{name}.expect.hex": model.hex_text(results, 10),
    }


def case_files():
    files = {}
    files.update(window_files("window_a", *window_a()))
    files.update(window_files("window_b", *window_b()))
    files.update(window_files("extremes", *extremes()))
    table, samples, results, writes = masked_writes()
    files.update(window_files("masked_writes", table, samples, results))
    files["masked_writes.writes.hex"] = model.hex_text([len(writes)] + writes, 13)
    return files


def main():
    model.CASES_DIR.mkdir(parents=True, exist_ok=True)
    for name, text in case_files().items():
        (model.CASES_DIR / name).write_text(text)
        print(f"wrote {model.CASES_DIR / name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
