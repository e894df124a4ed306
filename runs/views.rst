================================================================
Run records: hand-off views V1 and V2, parasitics and read-back
================================================================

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


Run V2, models of the shift mode
================================

Run V2 added Liberty models of the ``shift`` mode at the slow and fast
corners to the views of the routed 1.0 layout, with the flow at commit
68c8781 and the view scripts that add the models. It was run as::

    make views-check THREADS=4     # 331 s from an empty build/views
    make views-damaged THREADS=4   # 11 s

Every model was already written in a session of its own, with only its
corner's Liberty and parasitics loaded, so the ``func`` models were left as
they were. Rebuilt by the new rules, they are the same files byte for byte,
and all 36 ``func`` figures equal those of V1. The ``shift`` models are made
the same way from the ``shift`` constraints, each corner in its own session,
and are read back against the flat block under the ``shift`` constraints.
The wall times of the sessions are listed below.

==========================================  ===================
Session                                     Wall time (s)
==========================================  ===================
constraints, ``func`` and ``shift``         5, 5
models, ``func`` slow and fast              7, 7
models, ``shift`` slow and fast             9, 11
read-back, each model                       0 to 1
read-back, flat ``func`` slow and fast      68, 61
read-back, flat ``shift`` slow and fast     57, 64
abstract, LEF check, model ports            1, 1, 3
==========================================  ===================

Port on a long wire
-------------------

The first comparison failed at the slow corner on one figure::

    timing: shift slow scan_in_core_setup flat  -0.2269  model  -0.1913  difference  +0.0356  tolerance  0.0251  OUTSIDE
    timing: shift slow: 26 figures compared, 1 outside tolerance

The worst core scan input at setup is ``scan_in[10]``. Its pin on the south
edge is joined to its first buffer, placed 1.1 mm north and 0.5 mm east of
it, by a wire of 0.738 kOhm, where every other port read holds less than
14 Ohm. The model
gives the pin 0.219 pF at slow, and the port's driver sees it as one lump,
while the flat session drives the RC net. The port's own row reads 0.268 ns
in the model against 0.307 ns flat. The tolerance had no term for the data
pin, because the port nets read in V1 were short. The bound that covers the
clock pin now covers the port of every input figure too, from the total
resistance of the port's net in the corner's parasitics and the port's
capacitance in the model, at the worst port of either side. The fast corner
had not been compared, but its difference (0.020 ns against 0.019 ns) would
have failed as well.

==================================  ==========  ===================  ===================
Figure                              Difference  Tolerance before     Tolerance after
==================================  ==========  ===================  ===================
``shift`` slow, core scan setup     +0.036 ns   0.025 ns             0.127 ns
``shift`` fast, core scan setup     +0.020 ns   0.019 ns             0.073 ns
every other input figure                        0.025 and 0.019 ns   0.025 and 0.019 ns
==================================  ==========  ===================  ===================

The new term is below 0.1 ps on every other input figure. All 88 figures
then lay within tolerance.

Read-back of the shift models
-----------------------------

The ``shift`` read-back compares the 18 figures of ``func`` and 8 more on
the scan ports at each corner. The 18 shared figures of the ``shift``
models are within 0.0003 ns of those of the ``func`` models on both sides.
The scan figures are listed below.

======================  ======================  =========  ======================  =========
Figure                  Slow flat / model (ns)  Tol. (ns)  Fast flat / model (ns)  Tol. (ns)
======================  ======================  =========  ======================  =========
scan_in[0] setup        0.298 / 0.290           0.025      0.098 / 0.092           0.019
scan_in[0] hold         -0.065 / -0.056         0.025      -0.004 / 0.002          0.019
scan_in[15:1] setup     -0.227 / -0.191         0.127      -0.159 / -0.139         0.073
scan_in[15:1] hold      1.220 / 1.229           0.025      0.527 / 0.535           0.019
scan_out[0] max, min    1.637 / 1.647           0.025      0.621 / 0.628           0.019
                        1.382 / 1.389                      0.525 / 0.530
scan_out[15:1] max,     4.289 / 4.299           0.025      1.595 / 1.604           0.019
min                     2.515 / 2.523                      1.000 / 1.006
======================  ======================  =========  ======================  =========

The worst ports are ``scan_in[10]`` at setup, ``scan_in[7]`` at hold,
``scan_out[8]`` latest and ``scan_out[2]`` earliest, the same on both
sides. The ``func`` and ``shift`` models differ by more than 0.4 ps only at
``rst_core_n``, whose rising setup arc at ``clk_core`` moves from -1.08 ns
to 3.07 ns at the slow corner and the smallest transitions, because in
``shift`` the reset bypasses its synchronizer.

``make views-damaged`` now also damages the slow ``shift`` model, with its
``scan_in[0]`` setup arc scaled by 1.2. It was refused, and so were the
three copies of V1::

    timing: shift slow scan_in_fabric_setup flat   0.2975  model   0.3608  difference  +0.0633  tolerance  0.0251  OUTSIDE
    timing: func slow  stream_setup     flat   0.8798  model   1.0648  difference  +0.1850  tolerance  0.0252  OUTSIDE

The new term also fails when it cannot be formed. By hand, a comparison
with an empty parasitics file, one with a worst port on one side only, and
one with a file that holds no pin capacitance each failed::

    timing: shift slow: FAIL, /dev/null: no resistance unit or no net ahb_hsel, ahb_hwdata[27], ...
    timing: shift slow: FAIL, the two sides name worst ports for different figures
    timing: shift slow: FAIL, build/views/pilchuck_sfn.lef: no capacitance of pin scan_in[7]

Not checked in V2
-----------------

``rst_core_n``, ``scan_en`` and ``test_mode`` are still not compared, so
the one arc in which the two model pairs differ is not read back. The
``scan_in[10]`` setup is read back only to within 0.127 ns at slow and
0.073 ns at fast. Its term rests on the same first-order bound as the
clock pin's, and no finer model of the port's net was compared. The
capture mode has no model. The 1.1 views were not rebuilt, so they do not
hold ``shift`` models yet. No sign-off was run, since the layout did not
change.
