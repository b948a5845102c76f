010: partition signed off but for its mutants
=============================================

The fixes of run 009 went into one rebuild of both levels at commit 7bf6b92 (eight threads),
with three more changes to the layout flow:

- the clock trees of both levels are built of SLVT buffers;
- the partition's shift hold repair gives the 88 synchronizer first stages 40 ps more hold
  uncertainty, where the core and link trees meet in shift;
- the scan reorder replaces each chain's output path instead of rewiring it.

The partition routed with no fault, and its whole sign-off run (both modes, SS, TT and FF,
``-j 4``, recorded in runs/signoff.csv) ended::

    SIGNOFF OPEN rxbuf_port (not signed off): 26 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 009
     - Run 010
   * - Setup slack, func, SS
     - +39.0 ps
     - +35.0 ps
   * - Worst hold slack (func and shift, SS/TT/FF)
     - -28.1 ps (shift, FF)
     - +4.5 ps (func, FF, ``rx_data[253]``)
   * - equiv, rtl, gatesim
     - fail
     - pass (24 of 24 gate-level runs)
   * - Static IR drop, VDD / VSS
     - not measured
     - 0.40% / 0.42% (limit 0.5%)
   * - Power, workload at TT
     - not measured
     - 81.4 mW, 64.4 mW of it in the register files (typical view only: an estimate)
   * - DRC
     - 0
     - 0 violations on the 51 of 255 windows that the deck ran on
   * - Coverage, lines / branches
     - pass
     - 99.7% / 99.5%
   * - core_clk insertion, own tree (``make clocks``)
     - 353.3 ps
     - 237.0 ps (skew 23.8 ps)
   * - pclk insertion, own tree
     - 197.1 ps
     - 133.1 ps (skew 5.6 ps)
   * - Hold buffers (``make targets``)
     - not run
     - 3,143, 209 um2, 1.71% of cell area
   * - SLVT share
     - not run
     - 10.1% of 71,021 cells
   * - Utilization
     - not run
     - 58.3% (14,425 um2 in 24,734 um2)

The SLVT clock buffers took a third off the partition's insertion, which leaves the top more of
the 650 ps. A 40 ps shift hold margin on every path, tried first, cured the synchronizer miss
but took the hold buffers to 16,602 (9.1% of cell area, nearly all on scan hops); the margin on
the synchronizers' first stages alone needed 303 shift hold buffers.

Open: the mutants (25 of 30, then listed in the bench's pending list, now in signoff/pending). Not judged by this run: the top's use of
the partition's views, which the top's run and flat timing judge. The DRC deck samples 51
windows of the die, so a fault elsewhere would go unseen.
