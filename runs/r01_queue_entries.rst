.. ===========================================================================
.. r01_queue_entries.rst: bank size against queue depth
.. ===========================================================================

==================================
R01 Bank size against queue depth
==================================

1 Purpose
=========

The bank was synthesized at the planned depth of 24 entries to replace the
plan's estimate of 20,000 cells per bank, and ``QUEUE_ENTRIES`` was then set
within the accepted range of 16 to 32 to come nearest that figure.

2 Runs
======

Each count below is the flow's own synthesis (``make`` target ``synth`` of
``lsu_bank``, yosys with read_slang, ``-noabc``, LVT, RVT and SLVT at the WC
corner), read from ``synth_stat.txt``, whose count includes the seven SRAM
macros. The 24-entry run
is the first synthesis of the full bank RTL. The 26 and 28 entry runs were
made on copies of the same checkout with only the package constant changed.

======= ====== ===================================
Entries Cells  Distance from 20,000
======= ====== ===================================
24      18,440 -1,560
26      20,013 +13
28      21,280 +1,280
======= ====== ===================================

A quicker count with yosys and ABC alone, at RVT and without scan, gave 10,550
cells at 16 entries, 15,383 at 24 and 21,274 at 32, so each entry costs about
680 to 700 cells with either mapping. The queue is the part of the bank that
grows with depth: line addresses, the age and same-line matrices and the pick
loop.

3 Decision
==========

``QUEUE_ENTRIES`` is 26, which gives 20,013 cells, or 20,006 standard cells
and the seven macros. Both payload copies have 32
words, so every entry has its own payload word at 26 as at 24. The 24-entry
bank had been placed with a setup slack of +21 ps at SS before the change, so
the longer pick loop of two more entries was accepted at this stage and is
judged again at placement.
