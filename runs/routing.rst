=======================
Run record: routing
=======================

R1 routed the P2 placement with global-route capacity adjustments of 0.65 on
Metal2, 0.5 on Metal3 and 0.15 above. About 800 global-route cells were over
their adjusted capacity, the router detoured, and timing repair on the global
routes put 3.3 ns of hold delay on ``u_regs.holding_data[26]``. After
extraction that path missed setup by 1.545 ns and four SRAM data inputs
missed hold by up to 0.163 ns. The router left no DRC violation.

Fix for R2. The adjustments went down to 0.30, 0.25, 0.15 and 0.15, which left
57 cells over capacity with free tracks nearby. Repair on global routes runs
two rounds, the second for setup only on rerouted nets. After detailed
routing the flow extracts, repairs hold on extracted parasitics and reroutes
the changed nets (about 2,000 buffers), because extracted hold at the SRAM
inputs read 0.1 to 0.2 ns worse than on global routes. The clock tree moves
each SRAM clock pin three levels up the register tree, which cured hold into
``u_result`` (slow-corner library hold 0.93 ns) and the read-data setup.

=====================  ==========  ==========
Figure                 R1          R2
=====================  ==========  ==========
Setup WNS (ns)         -1.545      +0.234
Hold WNS (ns)          -0.163      +0.102
Cells over capacity    814         57
Router DRC             0           0
Antenna violations     0           0
Cells (no fill)                    100,387
Utilization                        66.8%
=====================  ==========  ==========

R2's flow timing is the router's own extraction. Open after R2: 19 SRAM input
pins are over their Liberty slew limit (worst 1.08 ns against 0.595 ns at the
slow corner), because the hold buffers in front of them sit in full rows away
from the pins. Slew repair on global routes cured it but cost setup (-0.58 ns
at a 25% margin, -0.10 ns at 15%); repair on the routed design broke the reset
recovery paths. The flow therefore does no slew repair after placement yet.
