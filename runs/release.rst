.. ---------------------------------------------------------------------------
.. release.rst  Run record of the release build SO8 and REL1
.. ---------------------------------------------------------------------------

=============================================
Run record: release build SO8 and REL1
=============================================

Run SO8 cloned commit 9d4102d into an empty folder and ran ``make signoff``
at 8 threads (3,167 s): synthesis, the flow to GDS, the whole sign-off run,
the project's checks and the hand-off views with their read-back. Run REL1
then ran ``signoff run signoff/pilchuck_sfn.toml --release`` on the same
build, with its own output folder. The checkout stood beside the locked
limits, so the lock check compared them this time (it read N/A in SO7).

SO8
===

The flow gave the layout of R7 again (setup +0.277 ns, hold +0.102 ns,
103,326 cells, utilization 0.6827), and sign-off passed every check::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 2876 s
    PASS  record       17 of 17 items passed, 0 s
    note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    SIGNOFF PASS pilchuck_sfn: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's checks that the target runs after it passed::

    check_stage_slack: worst 0.389 ns, spread 0.514 ns, limit 0.968 ns
    PASS  utilization after routing    0.6827 of the L-shaped core without fill, at most 0.75
    check_clock_tree: clk_core 16378 flops  insertion 1.712 to 1.946 ns (limit 2.45)  skew 0.233 ns (limit 0.30)  ok
    SCAN SHIFT PASS (16 chains, 2248 shift cycles)
    RESET SIM PASS                      (four seeds)
    views: slow parasitics    912.003 pF, 1.120 times the nominal
    timing: slow: 18 figures compared, 0 outside tolerance
    timing: fast: 18 figures compared, 0 outside tolerance
    check_fanout: most loads in u_dll.         22  u_dll.u_pipe0.u_divider.g_step[6].g_limit.limited[18]$_DFF_PP0_

The figures of the sign-off report are listed below, against SO7. They
are equal, as the flow is deterministic at a fixed thread count.

=======================  ============  ============
Figure                   SO7           SO8
=======================  ============  ============
Setup slack              +0.158 ns     +0.158 ns
Hold slack               +0.060 ns     +0.060 ns
Power, workload          64.49 mW      64.49 mW
IR drop                  0.17%         0.17%
Lines, branches          98.2, 97.0%   98.2, 97.0%
Mutants, all, control    29/30, 18/20  29/30, 18/20
DRC markers              0             0
=======================  ============  ============

REL1
====

REL1 applied the release bars to the build of SO8 (954 s). Nothing was
open, and every check passed again. At a release of over 10,000 cells
sign-off leaves out the kit's extra DRC rules, which SO8 ran and passed::

    PASS  drc          3 of 3 items passed, 855 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pilchuck_sfn: 30 passed; not applicable: frozen, rebuilt, levels, faults

Equivalence
===========

The project's equivalence check of SO8's routed netlist against the RTL
(``make equivalence EQ_NETLIST=build/flow/final.v``) ran at 4 threads while
REL1 ran beside it. It passed after 1,342 s of its 1,500 s budget::

    equivalence: PASS for build/flow/final.v

It was run again at 8 threads with nothing beside it and passed after
1,274 s. R7's netlist, the same layout, had taken 23 minutes at 6 threads.
The limit was then raised to 2,400 s in ``tools/equivalence.mk``, after the
release commit, because CI runs this check at 8 threads.

CI (``.ci/run``) then ran on a clean clone of commit a124b46, with the new
limit and an empty HOME, and passed in 2,390 s, about 22 minutes of it in
the equivalence check, and ended with::

    equivalence: PASS for build/flow/final.v
    ci: all steps passed

Not run here: the kit's antenna deck in a stricter form than sign-off's,
and CI on the release commit itself, whose equivalence limit was still
1,500 s.
