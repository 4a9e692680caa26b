Clock tree and the first global routes
======================================

These runs took placed databases through the clock tree (``do-cts``) and global routing (``do-5_1_grt``), each from the placement of the commit named, to find what stops routing. None reached detailed routing.

Clock tree
----------

The first tree (placement of ``f779164``, ``CTS_BUF_DISTANCE`` = 100) chained up to twenty ``sg13g2_buf_16`` across the die:

.. code-block:: text

   Clock clk
      4.18 source latency u_peak/cand_shift[0]/CLK ^
     -3.00 target latency u_resolver/bin_owner[287]/CLK ^
      1.35 setup skew

The repair after the tree then worked on paths from ``scan_en`` to the ``SCE`` pins of ``pclk`` registers and clock gates, at -3.24 ns, which exist only because the flow leaves ``scan_en`` free for hold repair. Its functional timing, read separately with ``constraints/ddm_func.sdc`` and propagated clocks, was -0.88 ns (TNS -1,143), all in the resolver and extraction. The repair did not converge and was stopped.

With trunk buffers every 300 um and ``scan_en`` and ``test_mode`` bounded at the 40 ns shift period in the flow's SDC (``19e0801``), the post-tree repair met setup and hold on the flow's constraints:

.. code-block:: text

   final | ... | WNS  0.045 | ... 0 endpoints        (setup)
   final | ... | WNS  0.030 | ...                    (hold, 114 cells resized)

The spectra macros' clock pins arrived at 2.60 to 2.64 ns and the read capture registers at 2.69 to 3.23 ns (slow corner, estimated wires), so the SRAMs are clocked earlier as the plan asks.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Placement
     - Congestion after five iterations
     - Where, and which nets
   * - First placement with the trial repair (``ee36dbf``, not timing-driven)
     - 20,000 entries (the report's limit)
     - Across the west logic and the field
   * - ``f779164``
     - 13,397 entries
     - Over the macro field. Logic placed north of the field (magnitude, matcher, peak, resolver, extraction) and chain links of ``execute_dft_plan`` crossed the macros, which have no upright track below Metal5.
   * - Soft blockages over the channels and the north band, old chains (trial)
     - 5,812 entries
     - Still over the field: chain links from the read capture registers, ``rd_data`` and spectra buffer nets
   * - ``55d0b31`` (chains by location)
     - 14,604 entries, total overflow 24,071
     - Over the whole field, one net per GCell of capacity 0: the channels' horizontal tracks were full, so the router crossed the macros upright.

Each row led to a change: soft blockages over the channels and the band north of the field, scan chains stitched by location, and channels of 150 um instead of 90 (``8463792``), as the plan leaves the channel width to the first global route.
