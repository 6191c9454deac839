.. ============================================================================
.. first_synthesis.rst : first synthesis of the whole RTL
.. ============================================================================

=========================
First synthesis of ipr
=========================

1 Result
========

The first synthesis of the whole RTL at 8 lanes (``make synth``) mapped the
block to more than twice the planned 50,000 cells. The following table
compares it with the plan. Areas are Liberty areas at SS, macros included.

==============================  ============  ============  ============
Figure                          Plan          First run     Second run
==============================  ============  ============  ============
Cells                           50,000        104,593       100,026
Flops                           not given     14,861        14,459
Clock gates (``ICGx2``)         not given     185           240
Cell area, um2                  8,100         13,045        12,499
Cell and macro area, um2        12,100        16,897        16,351
SLVT share of cells             at most 35%   21.7%         20.7%
==============================  ============  ============  ============

The second run followed RTL changes in the residual and reconstruction
halves. Its report (``build/flow/reports/synth_stat.txt``) ends with::

    100026 1.64E+04 cells
    14459 4.22E+03   DFFHQNx1_ASAP7_75t_L
      240   66.485   ICGx2_ASAP7_75t_L
    Chip area for module '\ipr': 16351.307840
      of which used for sequential elements: 4217.760720 (25.79%)

The flops alone hold a quarter of the area. By instance name, the most
flops sit in the 8x8 transform (2,700), the neighbor network (2,300), the
scaling matrices (1,850), reconstruction (1,300), the residual FIFO
(1,300), the DC transforms (1,150) and the above-row staging (1,100).

2 Consequences
==============

The cell count is at the ceiling of 100,000 placed cells that the
specification allows, before scan, repair, clock tree and hold buffers.
The units above need their register and logic budget reviewed against the
plan, or the ceiling cannot hold.

The outline was derived from this run and is fixed in the floorplan
script: (13,050 um2 of cells + 1,080 um2 that the swap to scan flops adds
+ 4,013 um2 of macros) / 0.52 gives a core of about 34,900 um2, and with a
2.16 um margin at 1.6:1 the die is 241 x 151 um. The first estimate of
195 x 122 um would have been at 80% utilization.

3 Not checked
=============

Synthesis timing was not read. ABC mapped for delay against the 1157.4 ps
period and its own load model, so the first timing figures are those of
the placement run.
