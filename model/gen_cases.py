#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_cases.py  Test vectors for the testbench from the model
# ---------------------------------------------------------------------------

import argparse
import math
import random
import sys
import tempfile
from dataclasses import dataclass, field
from pathlib import Path

from sfn_model import (
    ADDR_ID, ADDR_IRQ_ENABLE, ADDR_IRQ_PENDING, ADDR_LOOP_GAIN, ADDR_SITE_ACTIVE, ADDR_SITE_START,
    ADDR_WRAP_CORRECTION, A_TAPS, BASE_CFG_CODE, BASE_CFG_OFFSET, BASE_HISTORY, BASE_RESULT,
    B_TAPS, CODE_LENGTH, HISTORY_STRIDE, ID_VERSION, LANES, PHASE_HALF, PHASE_PERIOD, SITES, TAPS,
    TIME_MASK, WRAP_STEP, Pilchuck, cfg_code_word, cfg_offset_word, m_sequence, state_at,
)
from signal_source import noise, quantize, site_signal

CASES_DIR = Path(__file__).resolve().parents[1] / "tests" / "cases"
END_ADDRESS = 0xFFFF

# K2 = 1024, K1 = 16384
LOOP_GAIN = 0x0400_4000

# ---------------------------------------------------------------------------
# Gold codes of the sites
# ---------------------------------------------------------------------------

A_CHIPS = m_sequence(0x1FFF, A_TAPS)
B_CHIPS = m_sequence(0x1FFF, B_TAPS)


def code_shift(number):
    return 1 + 257 * number


def b_chips(number):
    shift = code_shift(number)
    return [B_CHIPS[(n + shift) % CODE_LENGTH] for n in range(CODE_LENGTH)]


def gold_chips(number):
    return [a ^ b for a, b in zip(A_CHIPS, b_chips(number))]


# ---------------------------------------------------------------------------
# Case description
# ---------------------------------------------------------------------------


@dataclass
class SiteSetup:
    number: int
    chip: int                  # k0
    fine: int                  # d0
    true_fine: float           # received delay in 1/1024 sample
    amplitude: float = 300.0
    carrier_phase: float = 0.0
    tolerance: int = 128
    offset_shift: int = 0
    align_frame: int = None    # frame in which the signal has chip k0 at d = true_fine
    enable: bool = True

    def code_word(self):
        chips = b_chips(self.number)
        return cfg_code_word(state_at(A_CHIPS, self.chip), state_at(chips, self.chip), self.chip, self.fine, self.enable)

    def delay(self):
        """Arrival of chip 0 in samples after stream sample 0, modulo the period."""
        return (self.align_frame - 2 - self.chip + self.true_fine / 1024) % CODE_LENGTH

    def expected(self, time_start):
        """Expected phase: the true arrival, moved by offset_shift."""
        epoch = (time_start + self.align_frame - 2 - self.chip) % CODE_LENGTH
        return (epoch * 1024 + math.floor(self.true_fine + 0.5) - self.offset_shift) % PHASE_PERIOD


@dataclass
class Case:
    name: str
    summary: str
    time_start: int
    length: int
    sites: list
    flags: list
    loop_gain: int = LOOP_GAIN
    irq_enable: int = 0
    noise_sigma: float = 10.0
    seed: int = 1
    overrides: dict = field(default_factory=dict)
    restarts: list = field(default_factory=list)     # (sample, address, data), written before that sample
    extra_reads: list = field(default_factory=list)
    check: object = None

    def __post_init__(self):
        for site in self.sites:
            if site.align_frame is None:
                site.align_frame = min(self.flags) + 2


def setup_writes(case):
    writes = [(ADDR_LOOP_GAIN, case.loop_gain), (ADDR_IRQ_ENABLE, case.irq_enable)]
    for site in case.sites:
        code = site.code_word()
        offset = cfg_offset_word(site.expected(case.time_start), site.tolerance)
        writes += wide_write(BASE_CFG_CODE + 8 * site.number, code)
        writes += wide_write(BASE_CFG_OFFSET + 8 * site.number, offset)
    writes.append((ADDR_SITE_START, sum(1 << site.number for site in case.sites)))
    return writes


def wide_write(address, word):
    return [(address, word & 0xFFFFFFFF), (address + 4, word >> 32)]


def samples(case):
    signal = noise(case.length, case.noise_sigma, case.seed)
    for site in case.sites:
        signal = signal + site_signal(gold_chips(site.number), site.delay(), case.length,
                                      site.amplitude, site.carrier_phase)
    sample_i, sample_q = quantize(signal)
    for index, (value_i, value_q) in case.overrides.items():
        sample_i[index] = value_i
        sample_q[index] = value_q
    flags = [0] * case.length
    for index in case.flags:
        flags[index] = 1
    return sample_i, sample_q, flags


def simulate(case, stream):
    sample_i, sample_q, flags = stream
    block = Pilchuck()
    for address, data in setup_writes(case):
        block.write(address, data)
    for index in range(case.length):
        for sample, address, data in case.restarts:
            if sample == index:
                block.write(address, data)
        block.accept(sample_i[index], sample_q[index], case.time_start + index, flags[index])
    block.finish()
    return block


def expected_reads(case, block):
    reads = []
    for index in sorted(block.result):
        bases = [BASE_RESULT] + [BASE_HISTORY + tap * HISTORY_STRIDE for tap in range(TAPS)]
        for base in bases:
            address = base + 8 * index
            reads += [(address, block.read(address)), (address + 4, block.read(address + 4))]
    for address in [ADDR_ID, ADDR_IRQ_PENDING, ADDR_SITE_ACTIVE, ADDR_WRAP_CORRECTION] + case.extra_reads:
        reads.append((address, block.read(address)))
    return reads


# ---------------------------------------------------------------------------
# Checks shared by the cases
# ---------------------------------------------------------------------------


def require(condition, message):
    if not condition:
        raise AssertionError(message)


def records_of(block, number):
    return [record for record in block.results if record.site == number]


def locks_of(block, number):
    return [lock for lock in block.locks if lock.site == number]


def require_in_tolerance(case, block):
    require(block.irq_pending == 0, f"{case.name}: pending bits 0x{block.irq_pending:08X}")


def dump_frames(block, number):
    return [record.frame for record in block.dumps if record.site == number]


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------


def parameter_source(seed):
    """Uniform values from random() alone, whose sequence is fixed."""
    generator = random.Random(seed)
    return lambda low, high: low + (high - low) * generator.random()


def case_workload():
    uniform = parameter_source(11)
    sites = []
    for number in range(SITES):
        true_fine = uniform(0.0, 1023.0)
        error = int(uniform(-3.0, 4.0))
        sites.append(SiteSetup(number, 8180 + (7 * number) % 11, min(1023, max(0, round(true_fine) + error)),
                               true_fine, amplitude=uniform(40.0, 70.0), carrier_phase=uniform(0.0, 2 * math.pi)))

    def check(case, block):
        for site in case.sites:
            require(len(dump_frames(block, site.number)) == 1, f"site {site.number} did not dump once")
        require_in_tolerance(case, block)

    return Case("workload", f"All {SITES} sites started, k0 spread over 8180 to 8190, every site dumps once.",
                0x0123_4567_89AB, 400, sites, flags=[0], irq_enable=0xFFFFFFFF, seed=12, check=check)


def case_start_all():
    uniform = parameter_source(21)
    sites = []
    for number in range(SITES):
        true_fine = uniform(0.0, 1023.0)
        sites.append(SiteSetup(number, 8190, round(true_fine), true_fine, amplitude=uniform(40.0, 70.0),
                               carrier_phase=uniform(0.0, 2 * math.pi)))

    def check(case, block):
        require([record.frame for record in block.dumps] == [2] * SITES, "start_all: dumps not all in frame 2")
        require(len(block.result) == SITES, f"start_all: not {SITES} results")
        require_in_tolerance(case, block)

    return Case("start_all", f"All {SITES} sites with k0 = 8190 dump together in the first flagged frame.",
                0x7FFF_0000_1000, 30, sites, flags=[0], seed=22, check=check)


def case_track():
    # d0 is the lock point of each delay, found with this signal and kept
    # within a unit by the loop
    sites = [SiteSetup(3, 8190, 509, 511.6, amplitude=500.0, carrier_phase=0.4),
             SiteSetup(14, 8190, 813, 760.3, amplitude=350.0, carrier_phase=2.5)]

    def check(case, block):
        for site in case.sites:
            offsets = [record.offset for record in records_of(block, site.number)]
            require(len(offsets) == 5, f"track: site {site.number} has {len(offsets)} records")
            require(max(offsets) - min(offsets) <= 4, f"track: site {site.number} offsets {offsets}")
            require(all(lock.carry == 0 for lock in locks_of(block, site.number)), "track: carry")
        require_in_tolerance(case, block)

    # five records a site, so the fifth fills history slot 4
    length = 2 + 4 * CODE_LENGTH + 8
    return Case("track", "Two sites with steady delays tracked over four whole code periods, five records each.",
                0x0000_0BAD_F00D, length, sites, flags=[0], noise_sigma=40.0, seed=32, check=check)


def case_carry():
    # a first period of about 300 chips keeps the early and late powers
    # clear of the self-noise of a short correlation
    sites = [SiteSetup(1, 7890, 1010, 1130.2, amplitude=350.0, carrier_phase=0.3, tolerance=512),
             SiteSetup(6, 7888, 1000, 1125.7, amplitude=300.0, carrier_phase=1.9, tolerance=512),
             SiteSetup(11, 7886, 14, -106.4, amplitude=350.0, carrier_phase=4.1, tolerance=512),
             SiteSetup(12, 7884, 25, -100.8, amplitude=300.0, carrier_phase=5.5, tolerance=512)]

    def check(case, block):
        for site, carry in zip(case.sites, (1, 1, -1, -1)):
            locks = locks_of(block, site.number)
            require(locks[0].carry == carry, f"carry: site {site.number} first carry {locks[0].carry}")
            frames = dump_frames(block, site.number)
            require(len(frames) == 2, f"carry: site {site.number} dumps {frames}")
            require(frames[1] - frames[0] == CODE_LENGTH + carry, f"carry: site {site.number} period")
            sequences = [record.sequence for record in records_of(block, site.number)]
            require(sequences == [0, 1], f"carry: site {site.number} sequences {sequences}")
        require_in_tolerance(case, block)

    # K2 = 2048, K1 = 32768
    return Case("carry", "Two sites carry +1 and two carry -1 at their first dump, so the next periods are 8192 and 8190 samples.",
                0x0000_5555_AAAA, 308 + CODE_LENGTH + 1 + 6, sites, flags=[0], loop_gain=0x0800_8000,
                noise_sigma=20.0, seed=42, check=check)


def case_muted():
    """Zero input over the first site's dump. The second site sits at d = 512,
    where its half-sample point is the node x0, so three chosen samples
    cancel its late tap and leave the early one."""
    flagged_frame = 10
    sites = [SiteSetup(9, 8190, 300, 300.2, amplitude=300.0, carrier_phase=1.1, tolerance=512),
             SiteSetup(15, 8185, 512, 512.3, amplitude=300.0, carrier_phase=3.3, tolerance=512)]
    overrides = {index: (0, 0) for index in range(flagged_frame - 3, flagged_frame + 1)}
    overrides[flagged_frame + 1] = (1000, 0)
    overrides[flagged_frame + 2] = (500, 0)
    overrides[flagged_frame + 3] = (500, 0)

    def check(case, block):
        muted, saturated = case.sites
        first = locks_of(block, muted.number)[0]
        require(not first.update and first.early_power + first.late_power == 0, "muted: first dump updated")
        records = records_of(block, muted.number)
        require(len(records) == 2 and records[1].fine == muted.fine, "muted: fine delay not held")
        first = locks_of(block, saturated.number)[0]
        require(first.early_power > 0 and first.late_power == 0 and first.quotient == 2047, "muted: quotient not saturated")
        records = records_of(block, saturated.number)
        require(len(records) == 2 and records[1].fine == first.fine, "muted: update not taken")
        require_in_tolerance(case, block)

    return Case("muted", "A muted dump (no update) and a dump with one power zero (quotient saturated).",
                0x00FF_FF00_0000, flagged_frame + 5 + CODE_LENGTH + 6, sites, flags=[flagged_frame - 2],
                noise_sigma=20.0, seed=52, overrides=overrides, check=check)


def case_irq():
    shifts = [(2, 0, 100), (5, 100, 100), (11, -100, 100), (14, 101, 100), (7, -101, 100),
              (12, PHASE_HALF, 100), (9, PHASE_HALF - 1, 0x7FFFFF), (15, 0, 0), (8, -1, 0), (1, 5000, 4999)]
    uniform = parameter_source(61)
    sites = []
    for order, (number, shift, tolerance) in enumerate(shifts):
        true_fine = uniform(0.0, 1023.0)
        sites.append(SiteSetup(number, 8190 - order, round(true_fine), true_fine, amplitude=80.0,
                               carrier_phase=uniform(0.0, 2 * math.pi), tolerance=tolerance, offset_shift=shift))
    pending = (1 << 14) | (1 << 7) | (1 << 12) | (1 << 8) | (1 << 1)

    def check(case, block):
        for site in case.sites:
            record = records_of(block, site.number)[0]
            shift = site.offset_shift - PHASE_PERIOD if site.offset_shift >= PHASE_HALF else site.offset_shift
            require(record.offset == shift, f"irq: site {site.number} offset {record.offset}")
        require(block.irq_pending == pending, f"irq: pending 0x{block.irq_pending:08X}")
        enable = block.read(ADDR_IRQ_ENABLE)
        require(case.irq_enable >> SITES and enable == case.irq_enable & (1 << SITES) - 1, f"irq: enable 0x{enable:08X}")

    return Case("irq", "Offsets on both sides of the tolerance and at half a period set known pending bits, "
                "and an enable bit above the last site is dropped.",
                0x0000_0000_0000, 40, sites, flags=[0], irq_enable=(1 << 31) | (1 << 14) | (1 << 12), seed=62,
                extra_reads=[ADDR_IRQ_ENABLE], check=check)


def case_wide():
    numbers = (0, 7, 10, 13, 5, 14, 3, 8)
    uniform = parameter_source(71)
    sites = []
    for order, number in enumerate(numbers):
        true_fine = uniform(0.0, 1023.0)
        sites.append(SiteSetup(number, 8190 - 6 * order, round(true_fine), true_fine, amplitude=120.0,
                               carrier_phase=uniform(0.0, 2 * math.pi)))
    extra = []
    for site in sites:
        for base in (BASE_CFG_CODE, BASE_CFG_OFFSET):
            address = base + 8 * site.number
            extra += [address, address + 4]
    extra.append(ADDR_LOOP_GAIN)

    def check(case, block):
        require(len(block.dumps) == len(numbers), "wide: not one dump per site")
        require_in_tolerance(case, block)

    return Case("wide", "Eight sites dumping six frames apart, for wide accesses against dumps.",
                0x1234_0000_0000, 80, sites, flags=[0], seed=72, extra_reads=extra, check=check)


def case_restart():
    old_start = 19
    new_start = 50
    # (site, sample before which SITE_START is written)
    restarts = ((0, 40), (5, 42), (7, 44), (9, 46))
    sites = [SiteSetup(0, 8170, 388, 400.3, amplitude=300.0, carrier_phase=0.8, align_frame=new_start),
             SiteSetup(13, 8180, 700, 700.6, amplitude=300.0, carrier_phase=2.2),
             SiteSetup(5, 8174, 611, 622.8, amplitude=250.0, carrier_phase=4.0, align_frame=new_start),
             SiteSetup(7, 8176, 151, 139.4, amplitude=250.0, carrier_phase=5.1, align_frame=new_start),
             SiteSetup(9, 8172, 850, 861.7, amplitude=250.0, carrier_phase=1.6, align_frame=new_start),
             SiteSetup(10, 8178, 290, 290.2, amplitude=250.0, carrier_phase=3.0)]
    setups = {site.number: site for site in sites}

    def check(case, block):
        pending = 0
        for number, sample in restarts:
            restarted = setups[number]
            frames = dump_frames(block, number)
            old_dump = old_start + 8190 - restarted.chip
            new_dump = new_start + 8190 - restarted.chip
            require(len(frames) == 3 and frames[:2] == [old_dump, new_dump]
                    and abs(frames[2] - new_dump - CODE_LENGTH) <= 1, f"restart: site {number} dumps {frames}")
            if number == 0:
                require(old_dump == sample - 1, "restart: site 0 does not dump in the frame of sample R-1")
                stale = locks_of(block, 0)[0]
                require(stale.update and not stale.applied, "restart: stale return taken")
                require(abs(stale.fine - restarted.fine) >= 4 or stale.carry != 0, "restart: stale return would be harmless")
            else:
                require(old_dump < sample - 3, f"restart: site {number} dumps next to its restart")
            records = records_of(block, number)
            require([record.sequence for record in records] == [0, 0, 1], f"restart: site {number} sequences")
            require(records[0].out_of_tolerance, f"restart: site {number} old run in tolerance")
            require(not records[1].out_of_tolerance and not records[2].out_of_tolerance, f"restart: site {number} tolerance")
            first = locks_of(block, number)[1]
            require(records[1].fine == restarted.fine, f"restart: site {number} new fine delay")
            require(first.update and first.applied and first.fine != restarted.fine,
                    f"restart: site {number} first return leaves d at {first.fine}")
            require(records[2].fine == first.fine, f"restart: site {number} first return not taken")
            pending |= 1 << number
        for number in (10, 13):
            require(len(dump_frames(block, number)) == 2, f"restart: site {number} dumps")
        require(block.irq_pending == pending, f"restart: pending 0x{block.irq_pending:08X}")

    return Case("restart", "Site 0 is restarted after its dump in the frame of sample R-1, sites 5, 7 and 9 "
                "in mid-period while their lanes read them, and each restarted site dumps twice in its new run.",
                0x0000_0000_8000, new_start + 20 + CODE_LENGTH + 10, sites, flags=[old_start - 2, new_start - 2],
                seed=82, restarts=[(sample, ADDR_SITE_START, 1 << number) for number, sample in restarts],
                check=check)


def case_tswrap():
    numbers = (4, 10, 15, 1, 8, 13)
    frames_to_dump = (6, 20, 27, 28, 29, 45)
    uniform = parameter_source(91)
    sites = []
    for number, frames in zip(numbers, frames_to_dump):
        true_fine = uniform(0.0, 1023.0)
        sites.append(SiteSetup(number, 8190 - frames, round(true_fine), true_fine, amplitude=150.0,
                               carrier_phase=uniform(0.0, 2 * math.pi)))

    def check(case, block):
        times = [record.time for record in block.dumps]
        require(any(time > TIME_MASK - 64 for time in times) and any(time < 64 for time in times), "tswrap: no wrap")
        require(all(record.offset == 0 for record in block.results), "tswrap: offsets moved")
        require(block.wrap_correction == WRAP_STEP, "tswrap: wrap correction")

    return Case("tswrap", "The timestamp wraps at frame 32 between dumps, and W reads 512 afterwards.",
                (1 << 48) - 30, 56, sites, flags=[2], seed=92, check=check)


CASES = {
    "workload": case_workload,
    "start_all": case_start_all,
    "track": case_track,
    "carry": case_carry,
    "muted": case_muted,
    "irq": case_irq,
    "wide": case_wide,
    "restart": case_restart,
    "tswrap": case_tswrap,
}

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------


def access_lines(accesses):
    return [f"{address:04X}{data & 0xFFFFFFFF:08X}" for address, data in accesses] + [f"{END_ADDRESS:04X}00000000"]


def write_lines(path, lines):
    path.write_text("\n".join(lines) + "\n")


def write_case(case, directory):
    stream = samples(case)
    block = simulate(case, stream)
    case.check(case, block)

    directory.mkdir(parents=True, exist_ok=True)
    params = [case.length, case.time_start & 0xFFFFFFFF, case.time_start >> 32]
    if case.restarts:
        params += [sample for sample, _, _ in case.restarts]
        write_lines(directory / "restart.hex", access_lines([(address, data) for _, address, data in case.restarts]))
    write_lines(directory / "params.hex", [f"{value:08X}" for value in params])
    write_lines(directory / "setup.hex", access_lines(setup_writes(case)))

    sample_i, sample_q, flags = stream
    lines = []
    for value_i, value_q, flag in zip(sample_i, sample_q, flags):
        data = (value_q & 0xFFFF) << 16 | (value_i & 0xFFFF)
        lines.append(f"{flag << 32 | data:09X}")
    write_lines(directory / "samples.hex", lines)

    write_lines(directory / "expect.hex", access_lines(expected_reads(case, block)))
    return block


README_HEAD = f"""\
Test vectors
============

The files in this folder are generated by ``model/gen_cases.py`` from the
reference model and must not be edited by hand. Run
``python3 model/gen_cases.py`` to write them again and
``python3 model/gen_cases.py --check`` to compare them with a fresh run.
Each case starts from reset and uses the formats of the specification
(``params.hex``, ``setup.hex``, ``samples.hex``, ``expect.hex``, and
``restart.hex`` for the restart case).

The vectors are written for the block as built, with LANES = {LANES} and {SITES} sites
(0 to {SITES - 1}). Every case reads ``ID`` after the stream and expects 0x5346{LANES:02X}{ID_VERSION:02X}.

1 Cases
-------

The cases are listed below with their stream length in samples and the
sites they start.

.. list-table::
   :header-rows: 1

   * - Case
     - Samples
     - Sites
     - Contents
"""

README_TAIL = """
2 Notes
-------

Samples carry one chip per sample of each started site's Gold code, delayed
through a windowed-sinc filter limited to the 5.832 MHz occupied band,
rotated by a carrier phase and summed with noise. Each site's expected phase
is its true arrival, so offsets stay within tolerance unless the case says
otherwise.

In the restart case ``restart.hex`` holds four SITE_START writes, and
``params.hex`` gives from line 3 on, for each write in order, the sample R
before which the model applies it. Site 0 dumps in the frame of sample R-1,
and the expected values hold for its start taken at any time after the
record of that dump is written and before the flagged sample 48, whether or
not the dump is still in the delay-lock pipe. Sites 5, 7 and 9 are restarted
in mid-period, at least three frames after their last dump, and the expected
values hold for their starts taken at any cycle from the frame of sample
R-2 to the flagged sample 48. Every restarted site dumps twice in its new
run, and the first of these dumps moves its fine delay.

In the wide case the expected values assume that a wide write made during
the stream writes back the value that the setup wrote. QUEUE_PEAK depends on
cycle timing and is not listed in any case.
"""


def site_list(case):
    numbers = sorted(site.number for site in case.sites)
    if numbers == list(range(SITES)):
        return f"0 to {SITES - 1}"
    return ", ".join(str(number) for number in numbers)


def write_readme(cases, directory):
    rows = []
    for case in cases:
        rows.append(f"   * - {case.name}\n     - {case.length}\n     - {site_list(case)}\n     - {case.summary}\n")
    (directory / "README.rst").write_text(README_HEAD + "".join(rows) + README_TAIL)


def generate(names, directory):
    cases = []
    for name in names:
        case = CASES[name]()
        write_case(case, directory / name)
        cases.append(case)
    if list(names) == list(CASES):
        write_readme(cases, directory)


def compare(fresh, committed):
    differences = []
    for path in sorted(fresh.rglob("*")):
        if path.is_file():
            target = committed / path.relative_to(fresh)
            if not target.is_file():
                differences.append(f"missing {target}")
            elif target.read_bytes() != path.read_bytes():
                differences.append(f"differs {target}")
    for folder in sorted(path for path in fresh.iterdir() if path.is_dir()):
        target_folder = committed / folder.name
        if target_folder.is_dir():
            for target in sorted(target_folder.iterdir()):
                if not (folder / target.name).exists():
                    differences.append(f"extra {target}")
    return differences


def main():
    parser = argparse.ArgumentParser(description="Write the test vectors of the reference model.")
    parser.add_argument("cases", nargs="*", metavar="case", help=f"one of {', '.join(CASES)} (default: all)")
    parser.add_argument("--out", type=Path, default=CASES_DIR, help="folder of the case folders")
    parser.add_argument("--check", action="store_true", help="compare a fresh run with the folder instead")
    arguments = parser.parse_args()
    names = arguments.cases or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")

    if not arguments.check:
        generate(names, arguments.out)
        return 0

    with tempfile.TemporaryDirectory() as scratch:
        generate(names, Path(scratch))
        differences = compare(Path(scratch), arguments.out)
    for line in differences:
        print(line)
    print(f"gen_cases: {len(differences)} file(s) differ")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
