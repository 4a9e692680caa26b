Routable placement and global route without overflow
=====================================================

Two changes ended the overflow that ``05-clock-tree-and-global-route.rst`` records, both found by reading the congestion reports' nets and their pins.

At a placement density of 0.62 the resolver's own region overflowed as well as the field. A density of 0.50 with a global-route layer adjustment of 0.2 (``95cef1f``) left 600 to 800 overflowed GCells between iterations 15 and 25, over the south macro row and the field's west edge. The nets there were ties, for example:

.. code-block:: text

   net756: u_spectra_buffer/u_bank2_high/u_macro/A_BIST_BM[8] at (2477, 642)
           u_spectra_buffer/u_bank2_high/u_macro_756/L_LO at (2476, 33)

Each SRAM has about 200 tied pins (bit mask and BIST inputs). The global placer, kept out of the pin channels by the soft blockages, had put the 1,814 tie cells south of the field, so each tie crossed a macro row upright. ``flow/place_ties.tcl`` (``75bda0d``) moves each tie cell that holds only macro pins next to its first pin after global placement, and legalization puts it in the channel.

Run from ``75bda0d`` (``make place``, ``make cts``, then the flow's global route step):

.. code-block:: text

   make report-place        WNS -0.020 ns, TNS -0.04 ns, hold WNS 0.046 ns (slow corner, ideal clocks)
   after the clock tree     setup  0.005 ns, hold 0.031 ns (flow constraints, repaired)

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          940868        456688           48.54%             0 /  0 /  0
   Metal3         1084569        563340           51.94%             0 /  0 /  0
   Metal4          944617        211560           22.40%             0 /  0 /  0
   Metal5          954377        197664           20.71%             0 /  0 /  0
   Total          3924431       1429252           36.42%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 12752474 um

   repair after global route   setup -0.518 -> 0.006 ns (18 endpoints), hold -0.263 -> 0.031 ns (165 buffers)
   [INFO ANT-0002] Found 0 net violations.

Global routing converged after eight extra iterations with no overflow, and the flow's timing after global route is met at the slow corner with estimated global-route parasitics. Detailed routing started from this database.
