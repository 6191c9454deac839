.. ============================================================================
.. pass6_reports.rst : cell-list and Vt-mix reports of pass 6
.. ============================================================================

=============================
Cell and Vt reports, pass 6
=============================

The following excerpts come from ``make views`` and ``make reports`` on the
final database of pass 6 (RTL of 042ea1a, flow of 131d7c2 with the tree
stage of bd5acab, ``FLOW_ECO=0``), which write
``build/flow/views/ipr.cells.rpt`` and ``ipr.vt.rpt`` from the final netlist
``ipr.v``. Taps and fill are not in the netlist.

.. code-block:: text

   Cell report of build/flow/views/ipr.v

   Instances:            113952
   Distinct cells:       156
   Clock nets:           3684
   Clock-tree cells:     5327

   Removed cells used: 0
   Cells outside the kit's list: 0
   Cells without a timing view: 0
   SLVT buffers and inverters on clock nets: 0
   RVT cells on clock nets (allowed, LVT planned): 120

   RESULT: PASS

.. code-block:: text

   Class             LVT      RVT     SLVT
   buffer           6520     6971     3088
   clock_gate        302        0        0
   flop                8        0        0
   inverter         1143    15375     1294
   latch               1        0        0
   logic            1313    50741    10649
   scan_flop       16461       74        0
   all             25748    73161    15031

   SLVT share: 13.2% of 113940 cells (limit 35%)

   RESULT: PASS
