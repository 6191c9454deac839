.. ============================================================================
.. pass11_reports.rst : cell-list and Vt-mix reports of pass 11
.. ============================================================================

==============================
Cell and Vt reports, pass 11
==============================

The following excerpts come from ``make views FLOW_ECO=0`` on the final
database of pass 11 (flow of commit 1f63f59, the tree and global route
stages taken from their trials with the scripts of 610bca0, without the
repair round; see ``pass11.rst``), which writes
``build/flow/views/ipr.cells.rpt`` and ``ipr.vt.rpt`` from the final
netlist ``ipr.v``. Taps and fill are not in the netlist; the SLVT share
counts the 125,903 cells without the 12 macros.

.. code-block:: text

   Cell report of build/flow/views/ipr.v

   Instances:            125915
   Distinct cells:       159
   Clock nets:           3641
   Clock-tree cells:     5264

   Removed cells used: 0
   Cells outside the kit's list: 0
   Cells without a timing view: 0
   SLVT buffers and inverters on clock nets: 0
   RVT cells on clock nets (allowed, LVT planned): 110

   RESULT: PASS

.. code-block:: text

   Vt mix of build/flow/views/ipr.v

   Class             LVT      RVT     SLVT
   buffer           6568    19314     3092
   clock_gate        317        0        0
   flop                8        0        0
   inverter         1106    15129     1224
   latch               1        0        0
   logic            1248    50849    10452
   scan_flop       16512       83        0
   all             25760    85375    14768

   SLVT share: 11.7% of 125903 cells (limit 35%)
   FIGURE slvt_pct 11.73

   RESULT: PASS
