#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# mutants.py  Writes the mutants of the revision 1.2 register logic
# ---------------------------------------------------------------------------

"""Each mutant changes one operator, constant, register bit, reset or write
of the lines that eco2/rtl.patch adds to sfn_regs.sv, or lets T reach the
pending bits and counts that it must leave alone. The patches apply with
patch -p1 from the project's root to the patched copy that make eco2-tree
writes, and faults.toml.txt lists them for sign-off."""

import argparse
import difflib
import sys
from pathlib import Path

TARGET = "build/eco2/tree/rtl/sfn_regs.sv"

# Mutants that no port sequence can tell apart, with the reason in
# tb/README.rst. They stay out of the fault list, which must fail the bench.
KNOWN_MISSES = ()
HERE = Path(__file__).resolve().parent

T_WRITE = "irq_test    <= access_wdata[31];"
T_READ = "register_rdata = {irq_test, 29'd0, irq_persist};"
T_RESET = "irq_test    <= 1'b0;"
IRQ_D = "irq_core <= |(irq_pending & irq_enable) | irq_test;"
PENDING_D = "irq_pending <= (irq_pending & ~pending_clear) | persist_set;"

# name, what it breaks, [(text on a line, its occurrence, replacement)]
MUTANTS = [
    # identification
    ("id_version_2", "ID version field back at 2",
     [("{16'h5346, 8'(LANES), 8'h03}", 0, "{16'h5346, 8'(LANES), 8'h02}")]),
    ("id_version_bit1_stuck0", "ID version bit 1 stuck at 0",
     [("{16'h5346, 8'(LANES), 8'h03}", 0, "{16'h5346, 8'(LANES), 8'h01}")]),
    ("id_version_bit2_stuck1", "ID version bit 2 stuck at 1",
     [("{16'h5346, 8'(LANES), 8'h03}", 0, "{16'h5346, 8'(LANES), 8'h07}")]),

    # reset of T
    ("test_no_reset", "T keeps its value through a core reset",
     [("      " + T_RESET, 0, None)]),
    ("test_reset_one", "T resets to 1",
     [(T_RESET, 0, "irq_test    <= 1'b1;")]),

    # write of T
    ("test_never_written", "T never written",
     [("            " + T_WRITE, 0, None)]),
    ("test_write_bit30", "T written from bit 30",
     [(T_WRITE, 0, "irq_test    <= access_wdata[30];")]),
    ("test_write_bit0", "T written from bit 0, with P",
     [(T_WRITE, 0, "irq_test    <= access_wdata[0];")]),
    ("test_write_inverted", "T written inverted",
     [(T_WRITE, 0, "irq_test    <= ~access_wdata[31];")]),
    ("test_write_one", "every IRQ_PERSIST write sets T",
     [(T_WRITE, 0, "irq_test    <= 1'b1;")]),
    ("test_write_sticky", "T set by a write and never cleared",
     [(T_WRITE, 0, "irq_test    <= irq_test | access_wdata[31];")]),
    ("test_write_and_p", "T set only with P bit 0",
     [(T_WRITE, 0, "irq_test    <= access_wdata[31] & access_wdata[0];")]),
    ("test_write_every_register", "T loaded by every register write",
     [("            " + T_WRITE, 0, None),
      ("      if (register_write) begin", 0, "      if (register_write) begin\n        " + T_WRITE)]),
    ("test_write_default_arm", "T loaded by writes of the registers without an arm, IRQ_PENDING among them",
     [("            " + T_WRITE, 0, None),
      ("          default: begin", 0, "          default: begin\n            " + T_WRITE)]),
    ("test_write_enable_arm", "T loaded by IRQ_ENABLE writes",
     [("            " + T_WRITE, 0, None),
      ("            irq_enable <= access_wdata[SITES-1:0];", 0,
       "            irq_enable <= access_wdata[SITES-1:0];\n            " + T_WRITE)]),
    ("test_write_on_read", "T also loaded by reads of IRQ_PERSIST",
     [("            " + T_WRITE, 0, None),
      ("      // a set in the same cycle as its clear wins", 0,
       "      if (access_valid & register_window & ~access_fault & (index == INDEX_IRQ_PERSIST))\n"
       "        " + T_WRITE + "\n\n      // a set in the same cycle as its clear wins")]),

    # read of IRQ_PERSIST
    ("read_test_stuck0", "T reads 0",
     [(T_READ, 0, "register_rdata = {1'b0, 29'd0, irq_persist};")]),
    ("read_test_stuck1", "bit 31 of IRQ_PERSIST reads 1",
     [(T_READ, 0, "register_rdata = {1'b1, 29'd0, irq_persist};")]),
    ("read_test_bit30", "T read in bit 30",
     [(T_READ, 0, "register_rdata = {1'b0, irq_test, 28'd0, irq_persist};")]),
    ("read_bit30_stuck1", "bit 30 of IRQ_PERSIST reads 1",
     [(T_READ, 0, "register_rdata = {irq_test, 29'h1000_0000, irq_persist};")]),
    ("read_bit2_stuck1", "bit 2 of IRQ_PERSIST reads 1",
     [(T_READ, 0, "register_rdata = {irq_test, 29'd1, irq_persist};")]),
    ("read_test_into_p", "T also read in the P bits",
     [(T_READ, 0, "register_rdata = {irq_test, 29'd0, irq_persist | {2{irq_test}}};")]),

    # T into irq_core
    ("irq_no_test", "T not ORed into irq_core",
     [(IRQ_D, 0, "irq_core <= |(irq_pending & irq_enable);")]),
    ("irq_test_only", "irq_core takes T alone",
     [(IRQ_D, 0, "irq_core <= irq_test;")]),
    ("irq_test_and", "T ANDed with the enabled pending bits",
     [(IRQ_D, 0, "irq_core <= |(irq_pending & irq_enable) & irq_test;")]),
    ("irq_test_xor", "T XORed with the enabled pending bits",
     [(IRQ_D, 0, "irq_core <= |(irq_pending & irq_enable) ^ irq_test;")]),
    ("irq_test_inverted", "T ORed in inverted",
     [(IRQ_D, 0, "irq_core <= |(irq_pending & irq_enable) | ~irq_test;")]),
    ("irq_test_enables_all", "T enables every pending bit instead of raising the line",
     [(IRQ_D, 0, "irq_core <= |(irq_pending & (irq_enable | {SITES{irq_test}}));")]),
    ("irq_test_after_register", "T ORed after the irq_core register, one clk_core cycle early",
     [("  logic             irq_test;", 0,
       "  logic             irq_test;\n  logic             irq_level;\n\n  assign irq_core = irq_level | irq_test;"),
      ("      irq_core    <= 1'b0;", 0, "      irq_level   <= 1'b0;"),
      (IRQ_D, 0, "irq_level <= |(irq_pending & irq_enable);")]),

    # T reaching the pending bits and counts
    ("test_sets_pending", "T sets every pending bit",
     [(PENDING_D, 0, "irq_pending <= (irq_pending & ~pending_clear) | persist_set | {SITES{irq_test}};")]),
    ("test_clears_pending", "T clears the pending bits that records have set",
     [(PENDING_D, 0, "irq_pending <= (irq_pending & ~pending_clear & ~{SITES{irq_test}}) | persist_set;")]),
    ("test_blocks_set", "T stops records setting pending bits",
     [(PENDING_D, 0, "irq_pending <= (irq_pending & ~pending_clear) | (persist_set & ~{SITES{irq_test}});")]),
    ("test_bypasses_count", "T lets every out-of-tolerance record set its bit, whatever P",
     [("pending_set[SITES-1:0] & persist_reached;", 0,
       "pending_set[SITES-1:0] & (persist_reached | {SITES{irq_test}});")]),
    ("test_clears_counts", "T clears every count",
     [("(persist_start[site] | record_within[site])", 0, "(persist_start[site] | record_within[site] | irq_test)")]),
    ("test_steps_counts", "T steps every count in every cycle",
     [("(pending_set[site] & (persist_count[site] != 2'd3))", 0,
       "((pending_set[site] | irq_test) & (persist_count[site] != 2'd3))")]),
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
    changed = []
    for line in result:
        if line is not None:
            changed.extend(line.splitlines(keepends=True))
    return changed


def main():
    parser = argparse.ArgumentParser(description="Write the mutant patches of the 1.2 register logic.")
    parser.add_argument("source", type=Path, nargs="?", default=Path(TARGET),
                        help="patched sfn_regs.sv, as make eco2-tree writes it")
    args = parser.parse_args()
    if not args.source.is_file():
        sys.exit(f"mutants: no {args.source}; run make eco2-tree first")
    lines = args.source.read_text().splitlines(keepends=True)

    for stale in HERE.glob("*.patch"):
        stale.unlink()
    entries = []
    misses = []
    for name, what, edits in MUTANTS:
        changed = mutate(lines, edits, name)
        diff = difflib.unified_diff(lines, changed, fromfile=f"a/{TARGET}", tofile=f"b/{TARGET}", n=2)
        header = [f"deliberate test bug: {what}\n",
                  "Mutant of the revision 1.2 register logic, written by eco2/faults/mutants.py.\n", "\n"]
        (HERE / f"{name}.patch").write_text("".join(header) + "".join(diff))
        if name in KNOWN_MISSES:
            misses.append(f"#   eco2/faults/{name}.patch  {what}\n")
        else:
            entries.append(f'[[fault]]\npatch = "eco2/faults/{name}.patch"\nfails = "bench"\n')

    known = "".join(misses) if misses else "#   none\n"
    (HERE / "faults.toml.txt").write_text(
        "# Written by eco2/faults/mutants.py: the mutants of the 1.2 register logic.\n"
        "# Known misses, left out because no run can catch them (tb/README.rst):\n"
        + known + "\n" + "\n".join(entries))
    print(f"mutants: {len(MUTANTS)} patches written to {HERE}, {len(entries)} listed as faults")


if __name__ == "__main__":
    main()
