#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# mutants.py  Writes the mutants of the revision 1.1 register logic
# ---------------------------------------------------------------------------

"""Each mutant changes one operator, condition, constant, register bit or
reset of the lines that eco/rtl.patch adds to sfn_regs.sv. The patches apply
with patch -p1 from the project's root to the patched copy that make
eco-tree writes, and faults.toml.txt lists them for sign-off."""

import argparse
import difflib
import sys
from pathlib import Path

TARGET = "build/eco/tree/rtl/sfn_regs.sv"

# No port sequence reaches these, for the reason given in tb/README.rst, so
# they stay out of the fault list, which must fail the bench.
KNOWN_MISSES = ("count_no_reset", "count_reset_ones")
HERE = Path(__file__).resolve().parent

# name, what it breaks, [(text on a line, its occurrence, replacement)]
MUTANTS = [
    ("id_version_1", "ID version field back at 1",
     [("{16'h5346, 8'(LANES), 8'h02}", 0, "{16'h5346, 8'(LANES), 8'h01}")]),
    ("window_short", "register window ends below IRQ_PERSIST",
     [("(index <= INDEX_IRQ_PERSIST)", 0, "(index < INDEX_IRQ_PERSIST)")]),
    ("window_long", "register window takes in 0x002C",
     [("(index <= INDEX_IRQ_PERSIST)", 0, "(index <= (INDEX_IRQ_PERSIST | 4'h1))")]),
    ("index_bit0", "IRQ_PERSIST index with bit 0 inverted",
     [("INDEX_IRQ_PERSIST     = ADDR_IRQ_PERSIST[5:2];", 0,
       "INDEX_IRQ_PERSIST     = ADDR_IRQ_PERSIST[5:2] ^ 4'h1;")]),
    ("read_bit0_stuck0", "read data bit 0 of IRQ_PERSIST stuck at 0",
     [("register_rdata = 32'(irq_persist);", 0, "register_rdata = 32'({irq_persist[1], 1'b0});")]),
    ("read_bit1_stuck0", "read data bit 1 of IRQ_PERSIST stuck at 0",
     [("register_rdata = 32'(irq_persist);", 0, "register_rdata = 32'({1'b0, irq_persist[0]});")]),
    ("read_bit2_stuck1", "read data bit 2 of IRQ_PERSIST stuck at 1",
     [("register_rdata = 32'(irq_persist);", 0, "register_rdata = 32'({1'b1, irq_persist});")]),
    ("persist_no_reset", "P keeps its value through a core reset",
     [("      irq_persist <= '0;", 0, None)]),
    ("persist_reset_ones", "P resets to 3",
     [("irq_persist <= '0;", 0, "irq_persist <= '1;")]),
    ("write_bit0_stuck0", "P bit 0 written as 0",
     [("irq_persist <= access_wdata[1:0];", 0, "irq_persist <= {access_wdata[1], 1'b0};")]),
    ("write_bit1_stuck0", "P bit 1 written as 0",
     [("irq_persist <= access_wdata[1:0];", 0, "irq_persist <= {1'b0, access_wdata[0]};")]),
    ("write_bit0_stuck1", "P bit 0 written as 1",
     [("irq_persist <= access_wdata[1:0];", 0, "irq_persist <= {access_wdata[1], 1'b1};")]),
    ("write_bit1_stuck1", "P bit 1 written as 1",
     [("irq_persist <= access_wdata[1:0];", 0, "irq_persist <= {1'b1, access_wdata[0]};")]),
    ("start_index_inverted", "count clear decoded from every register write but SITE_START",
     [("(register_write & (index == INDEX_SITE_START))", 0, "(register_write & (index != INDEX_SITE_START))")]),
    ("start_any_access", "count clear without the write condition",
     [("(register_write & (index == INDEX_SITE_START))", 0, "((index == INDEX_SITE_START))")]),
    ("start_never", "SITE_START never clears a count",
     [("(index == INDEX_SITE_START)) ? access_wdata[SITES-1:0] : '0;", 0,
       "(index == INDEX_SITE_START)) ? '0 : '0;")]),
    ("start_bits_inverted", "SITE_START clears the counts of the bits written 0",
     [("(index == INDEX_SITE_START)) ? access_wdata[SITES-1:0] : '0;", 0,
       "(index == INDEX_SITE_START)) ? ~access_wdata[SITES-1:0] : '0;")]),
    ("set_or", "pending set when the record is out or the count is reached",
     [("pending_set[SITES-1:0] & persist_reached;", 0, "pending_set[SITES-1:0] | persist_reached;")]),
    ("reached_inverted", "pending set only below the count",
     [("pending_set[SITES-1:0] & persist_reached;", 0, "pending_set[SITES-1:0] & ~persist_reached;")]),
    ("set_unconditional", "pending set by every out-of-tolerance record, as in 1.0",
     [("(irq_pending & ~pending_clear) | persist_set;", 0, "(irq_pending & ~pending_clear) | pending_set[SITES-1:0];")]),
    ("compare_greater", "count must exceed P",
     [("(persist_count[site] >= irq_persist)", 0, "(persist_count[site] > irq_persist)")]),
    ("compare_less", "count compare inverted",
     [("(persist_count[site] >= irq_persist)", 0, "(persist_count[site] < irq_persist)")]),
    ("compare_equal", "count must equal P",
     [("(persist_count[site] >= irq_persist)", 0, "(persist_count[site] == irq_persist)")]),
    ("within_flag_inverted", "out-of-tolerance records clear the count",
     [("result_write & ~record_out_of_tolerance &", 0, "result_write & record_out_of_tolerance &")]),
    ("within_any_cycle", "count clear without the result write",
     [("result_write & ~record_out_of_tolerance &", 0, "~record_out_of_tolerance &")]),
    ("within_site_mismatch", "records within tolerance clear the other sites",
     [("(record_site == 5'(site))", 0, "(record_site != 5'(site))")]),
    ("within_site_bit0", "a record within tolerance clears the neighbouring site",
     [("(record_site == 5'(site))", 0, "(record_site == 5'(site ^ 1))")]),
    ("flag_bit", "record flag taken from offset bit 23",
     [("record_out_of_tolerance = result_wdata[24];", 0, "record_out_of_tolerance = result_wdata[23];")]),
    ("site_bit0_stuck0", "record site bit 0 stuck at 0",
     [("record_site             = result_addr[7:3];", 0, "record_site             = {result_addr[7:4], 1'b0};")]),
    ("count_no_reset", "counts keep their value through a core reset",
     [("        persist_count[site] <= '0;", 0, None)]),
    ("count_reset_ones", "counts reset to 3",
     [("persist_count[site] <= '0;", 0, "persist_count[site] <= '1;")]),
    ("clear_and", "count cleared only by a start and a record within tolerance together",
     [("(persist_start[site] | record_within[site])", 0, "(persist_start[site] & record_within[site])")]),
    ("clear_no_start", "count clear without the start",
     [("(persist_start[site] | record_within[site])", 0, "(record_within[site])")]),
    ("clear_no_within", "count clear without the record within tolerance",
     [("(persist_start[site] | record_within[site])", 0, "(persist_start[site])")]),
    ("increment_or", "count steps on a record or below saturation",
     [("(pending_set[site] & (persist_count[site] != 2'd3))", 0, "(pending_set[site] | (persist_count[site] != 2'd3))")]),
    ("saturation_inverted", "count steps only at 3",
     [("(persist_count[site] != 2'd3)", 0, "(persist_count[site] == 2'd3)")]),
    ("saturation_at_2", "count saturates at 2",
     [("(persist_count[site] != 2'd3)", 0, "(persist_count[site] != 2'd2)")]),
    ("increment_any", "count steps without a record",
     [("(pending_set[site] & (persist_count[site] != 2'd3))", 0, "((persist_count[site] != 2'd3))")]),
    ("step_zero", "count step of 0",
     [("persist_count[site] <= persist_count[site] + 2'd1;", 0, "persist_count[site] <= persist_count[site] + 2'd0;")]),
    ("step_three", "count step of 3",
     [("persist_count[site] <= persist_count[site] + 2'd1;", 0, "persist_count[site] <= persist_count[site] + 2'd3;")]),
    ("count_bit0_stuck0", "count bit 0 stuck at 0",
     [("persist_count[site] <= persist_count[site] + 2'd1;", 0,
       "persist_count[site] <= (persist_count[site] + 2'd1) & 2'b10;")]),
    ("count_bit1_stuck0", "count bit 1 stuck at 0",
     [("persist_count[site] <= persist_count[site] + 2'd1;", 0,
       "persist_count[site] <= (persist_count[site] + 2'd1) & 2'b01;")]),
    ("count_bit0_stuck1", "count bit 0 stuck at 1",
     [("persist_count[site] <= '0;", 0, "persist_count[site] <= 2'b01;"),
      ("persist_count[site] <= '0;", 1, "persist_count[site] <= 2'b01;"),
      ("persist_count[site] <= persist_count[site] + 2'd1;", 0,
       "persist_count[site] <= (persist_count[site] + 2'd1) | 2'b01;")]),
    ("count_bit1_stuck1", "count bit 1 stuck at 1",
     [("persist_count[site] <= '0;", 0, "persist_count[site] <= 2'b10;"),
      ("persist_count[site] <= '0;", 1, "persist_count[site] <= 2'b10;"),
      ("persist_count[site] <= persist_count[site] + 2'd1;", 0,
       "persist_count[site] <= (persist_count[site] + 2'd1) | 2'b10;")]),
]


def mutate(lines, edits, name):
    result = list(lines)
    for text, occurrence, replacement in edits:
        found = [index for index, line in enumerate(lines) if text in line]
        if len(found) <= occurrence:
            sys.exit(f"mutants: {name}: '{text}' not found in {TARGET}")
        index = found[occurrence]
        if replacement is None:
            result[index] = None
        else:
            result[index] = result[index].replace(text, replacement)
    return [line for line in result if line is not None]


def main():
    parser = argparse.ArgumentParser(description="Write the mutant patches of the 1.1 register logic.")
    parser.add_argument("source", type=Path, nargs="?", default=Path(TARGET),
                        help="patched sfn_regs.sv, as make eco-tree writes it")
    args = parser.parse_args()
    if not args.source.is_file():
        sys.exit(f"mutants: no {args.source}; run make eco-tree first")
    lines = args.source.read_text().splitlines(keepends=True)

    entries = []
    misses = []
    for name, what, edits in MUTANTS:
        changed = mutate(lines, edits, name)
        diff = difflib.unified_diff(lines, changed, fromfile=f"a/{TARGET}", tofile=f"b/{TARGET}", n=2)
        header = [f"deliberate test bug: {what}\n",
                  "Mutant of the revision 1.1 register logic, written by eco/faults/mutants.py.\n", "\n"]
        (HERE / f"{name}.patch").write_text("".join(header) + "".join(diff))
        if name in KNOWN_MISSES:
            misses.append(f"#   eco/faults/{name}.patch  {what}\n")
        else:
            entries.append(f'[[fault]]\npatch = "eco/faults/{name}.patch"\nfails = "bench"\n')

    (HERE / "faults.toml.txt").write_text(
        "# Written by eco/faults/mutants.py: the mutants of the 1.1 register logic.\n"
        "# Known misses, left out because no run can catch them (tb/README.rst):\n"
        + "".join(misses) + "\n" + "\n".join(entries))
    print(f"mutants: {len(MUTANTS)} patches written to {HERE}, {len(entries)} listed as faults")


if __name__ == "__main__":
    main()
