Pending queue depth
===================

Synthesis of ``atg_bank`` with the flow's script at the slow corner, before scan. The specification plans 16
pending entries, allows 8 to 20, and estimates 22,000 cells a bank. Each entry costs about 680 cells.

.. list-table::
   :header-rows: 1

   * - ``PENDING_DEPTH``
     - Cells (macros aside)
   * - 8
     - 19,196
   * - 12
     - 21,970
   * - 16
     - 24,610
   * - 20
     - 28,289

The default is 12, the allowed depth nearest the estimate. At 12 the bank has 4,743 flops and 28
clock gates, and its cells take 3,097 um2. The twelve bench runs pass at 12 (commit 88f3a19). The bench's
warm-up sends one miss a cycle across the banks, which outruns the fill rate of one bank, so at any depth in
the allowed range some warm-up requests come back with a retry. The bench sends them again, as a fabric
agent would.

The top's own logic synthesises to 29,860 cells against an estimate of 18,000. The scheduling units and
release buffers account for most of the difference. Nothing was removed to meet the estimate.
