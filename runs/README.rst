Runs
====

One row for each run that decided something. Figures are at the SS corner in
``func_50g`` unless the row says otherwise. Placed timing is before the clock
tree (ideal clocks) with scan flops, clock gates, OCV derates and uncertainty
in. Figures that rest on the typical-only macro Liberty are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - PAR
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - R1
     - b2bbe5e
     - 8
     - synthesis
     - 291,780
     - -1149 (estimate)
     - -1.92e6
     - n/a
     - n/a
     - n/a
     - 45,986
     - :doc:`r1_first_synthesis`
   * - R2
     - 4a072bd, PAR 4
     - 4
     - synthesis
     - 212,956
     - -869 (estimate)
     - -1.29e6
     - n/a
     - n/a
     - n/a
     - 34,532
     - :doc:`r1_first_synthesis`
   * - R3
     - b2bbe5e
     - 8
     - placement
     - 355,941
     - -298.7
     - -7.38e5
     - -6.8
     - not routed
     - not routed
     - 53,024
     - :doc:`r3_first_placement`
