====
Runs
====

Every run that decided something is listed below, in order. WNS and TNS are
setup slack of ``clk_core`` at the slow corner (1.08 V, 125 C, 5% OCV, 0.2 ns
uncertainty), hold is the worst hold slack over both corners, overflow is the
count of global-route cells over their adjusted capacity, and area is the
standard-cell and SRAM area. A blank cell was not measured in that run.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Commit
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm2)
     - Record
   * - S1
     - synthesis, 8, 6 and 4 lanes
     - 565d6c8
     -  
     -  
     -  
     -  
     -  
     - 3.48, 2.91, 2.22
     - sizing.rst
   * - S2
     - synthesis, 4 lanes
     - 7d0de95
     -  
     -  
     -  
     -  
     -  
     - 1.97
     - sizing.rst
   * - P1
     - placement, 4 lanes in the planned 2620 x 1870 outline
     - 7d0de95
     - -0.045
     -  
     -  
     -  
     -  
     - 2.27
     - placement.rst
   * - P2
     - placement, 62% outline, new SRAM arrangement
     - 0e3f0f5
     - -1.210
     - -20.411
     - -0.657
     -  
     -  
     - 2.27
     - placement.rst
   * - R1
     - detailed route
     - trial
     - -1.545
     - -1.545
     - -0.163
     - 814
     - 0
     -  
     - routing.rst
   * - R2
     - detailed route, GDS
     - 0e3f0f5
     - +0.234
     - 0.000
     - +0.102
     - 57
     - 0
     - 2.35
     - routing.rst
   * - SO1
     - whole sign-off, trial layout
     - trial
     - -0.007
     - -0.007
     - +0.094
     -  
     -  
     -  
     - signoff_1.rst
   * - SO2
     - sign-off timing and electrical groups, layout of R2
     - 0e3f0f5
     - +0.181
     - 0.000
     - +0.097
     -  
     -  
     -  
     - signoff_1.rst

Runs marked (trial) were made with flow scripts between two commits; their
records say how they differ from the next commit.
