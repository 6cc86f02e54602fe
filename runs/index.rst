Runs
====

One line for each run of the flow that decided something. Figures are at
the slow corner (1.08 V, 125 C) with 5% derates and the specification's
uncertainty, from the tools' own timing unless a run says otherwise. The
SRAMs are timed by the kit's Liberty at each corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS clk_core (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - S1
     - 53069d5
     - synthesis at N = 10, 12, 14
     - -0.77, -0.80, -1.30 (fan-out wires)
     - 
     - 
     - 
     - 
     - 455,605, 480,865, 508,725 (cells without macros)
   * - P1
     - 53069d5
     - global placement
     - -0.43
     - -3.38
     - not timed (ideal clocks)
     - not routed
     - not routed
     - 626,365

Records: :doc:`s1_sizing`, :doc:`p1_placement`.
