=======================================================
Run record: hand-off views V1, parasitics and read-back
=======================================================

Run V1 built the hand-off views of layout R7 (routed database of commit
8c1014f, unchanged) with the flow at commit dc24231, extracted the layout
with each of the kit's three magic rule sets, and read both timing models
back against the flat block. It was run as::

    make views THREADS=4           # 82 s from an empty build/views
    make views-rc THREADS=4        # 24 s
    make views-damaged THREADS=4   # 2 s

Parasitics per corner
=====================

Each of the kit's rule sets in ``libs.tech/librelane/openrcx`` was read
without a warning and extracted every net::

    [INFO RCX-0045] Extract 103895 nets, 1733848 pieces of metal, 2386434 ccs
    [INFO RCX-0443] 103895 nets finished

Their total capacitance, against the flow's nominal extraction (the
platform's rule set) and against the kit's nominal set of the same kind, is
listed below. The sign-off parasitics of an earlier layout in the build
folder also come from the nominal set, with capacitance units of 1.12 and
0.88 pF.

=======================  ==============  =============  ==============
Rule set                 Capacitance     Flow nominal   Kit nominal
=======================  ==============  =============  ==============
flow nominal             814.288 pF      1.000
``ihp-sg13g2.max``       2253.943 pF     2.768          1.116
``ihp-sg13g2.nom``       2019.408 pF     2.480          1.000
``ihp-sg13g2.min``       1778.775 pF     2.184          0.881
=======================  ==============  =============  ==============

The spread of the kit's sets (1.116 and 0.881) is the one that the views
used before, but the sets are not on the flow's basis. Their tables differ
from the flow's in kind: for Metal1 at 0.18 um spacing the nominal set
gives 0.447e-3 and 6.4e-6 in the two capacitance columns, and the flow's
set 0 and 0.133e-3. Each parasitics file was then timed by hand in a
session of the router's timer, with the corner's cell and SRAM Liberty and
the func constraints. The slow corner fails by far with the maximum set,
where the scaled nominal extraction passes::

    u_bridge_core.ack_rdata[23]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    8.42   15.18   -6.76 (VIOLATED)

===========================================  ===================  ===========
Parasitics                                   ``clk_core`` setup   Hold, fast
===========================================  ===================  ===========
flow nominal x 1.12 (slow), x 0.88 (fast)    +0.02 ns             +0.07 ns
kit maximum set (slow), minimum set (fast)   -6.76 ns             +0.06 ns
===========================================  ===================  ===========

Models written from those parasitics would time the block 2.2 to 2.8
times heavier in wire than sign-off does. The views therefore keep the
scaled form: the slow and fast parasitics are the nominal extraction with
its capacitance unit set to 1.12 and 0.88 pF, and each Liberty model is
written from its own corner's file. ``make views`` prints the ratios
(1.120 and 0.880) on every run.

Timing read-back
================

The read-back compares 18 figures at each corner, model against flat, all
within tolerance. The tolerance is derived in the *Pilchuck-SFN
Integration Notes*, section 2.3.

==================  ======================  =========  ======================  =========
Figure              Slow flat / model (ns)  Tol. (ns)  Fast flat / model (ns)  Tol. (ns)
==================  ======================  =========  ======================  =========
stream setup        0.880 / 0.872           0.025      0.356 / 0.350           0.019
stream hold         1.210 / 1.226           0.025      0.510 / 0.519           0.019
timebase setup      0.470 / 0.462           0.025      0.085 / 0.079           0.019
timebase hold       1.195 / 1.204           0.025      0.497 / 0.504           0.019
AHB setup           1.618 / 1.611           0.025      0.615 / 0.611           0.019
AHB hold            0.024 / 0.034           0.025      0.019 / 0.026           0.019
hresetn setup       2.006 / 1.999           0.025      0.778 / 0.773           0.019
hresetn hold        -0.019 / -0.010         0.025      0.003 / 0.009           0.019
tready max, min     2.722 / 2.734           0.025      1.097 / 1.105           0.019
                    2.395 / 2.404                      0.957 / 0.963
AHB out max, min    1.274 / 1.284           0.025      0.507 / 0.514           0.019
                    0.941 / 0.948                      0.385 / 0.390
irq max, min        1.063 / 1.073           0.025      0.435 / 0.442           0.019
                    0.935 / 0.942                      0.381 / 0.387
clk_core min        1.231 / 1.300           0.086      0.524 / 0.557           0.045
clk_core max        2.029 / 1.946           0.117      0.825 / 0.795           0.057
hclk min            0.453 / 0.482           0.046      0.187 / 0.202           0.028
hclk max            0.533 / 0.520           0.047      0.222 / 0.220           0.028
==================  ======================  =========  ======================  =========

The largest differences are 0.016 ns on an input (slow stream hold), 0.012
ns on an output (slow ``s_axis_tready``) and 0.083 ns on an insertion (slow
``clk_core`` latest, against 0.117 ns). The insertion differs most because
the model's clock tree path carries no derate and the reader applies none
to it, where the flat block's tree is derated by 5%. Every input figure of
the model sits slightly below the flat one at setup and above it at hold,
because the driver on the model's lumped clock pin is slower than on the
port's RC net.

The slow model was also read once with the derate lines taken out of the
constraints. Its clock-to-output figures then fell by 5% (``s_axis_tready``
2.734 to 2.603 ns latest, 2.404 to 2.530 ns earliest), and its setup, hold
and insertion figures moved by 0.006 ns at most. The delay arcs are
therefore written without the derate and the reader applies it, while the
check arcs carry it and the clock tree paths carry none.

The first flat session stopped in the parser on a line that it did not
know, as it must::

    Error: views_timing.tcl, 232 unparsed report line: '  -0.3122    9.9530   library recovery time'

``hresetn`` reaches the AHB registers' asynchronous resets, so its worst
path ends in a recovery check. The parser now takes recovery and removal
lines, and the model gives the same check as a setup arc.

Damaged views
=============

``make views-damaged`` reads three damaged copies back. Each was refused::

    timing: slow stream_setup     flat   0.8798  model   1.0648  difference  +0.1850  tolerance  0.0251  OUTSIDE
    Error: views_timing.tcl, 105 model build/views/damaged/dropped/pilchuck_sfn_slow.lib has no pin gnss_pps
    Error: views.tcl, 206 abstract has no pin gnss_pps

The first copy has the ``s_axis_tvalid`` setup arc of the slow model scaled
by 1.2, the second the slow model without ``gnss_pps``, and the third the
abstract without ``gnss_pps``. A flat session without its parasitics and a
comparison without figures also failed, by hand::

    Error: views_timing.tcl, 60 missing or empty view /tmp/vmiss/pilchuck_sfn_fast.spef
    timing: fast: FAIL, nothing to compare

Not checked
===========

The shift mode has no model and was not read back. The scan ports,
``rst_core_n`` (an asynchronous input with a bound), ``scan_en`` and
``test_mode`` are not compared, nor are the models' pin capacitances and
transition limits beyond their use in the figures. Only the slow model was
damaged. The clock-net resistance in the tolerance (0.30 kOhm) was read
from the nominal parasitics of R7 and holds for that layout only. The kit's
magic rule sets were not compared with any measured or sign-off figure
beyond the totals and slacks above, so which set is nearer silicon was not
judged. No sign-off was run, since the layout did not change.
