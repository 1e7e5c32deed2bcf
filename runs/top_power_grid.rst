.. ===========================================================================
.. top_power_grid.rst : grid and bump sites of bcs_top
.. ===========================================================================

========================================
Run Record: bcs_top Power Grid G1
========================================

1 Cause
=======

The sign-off run of the routed top at commit f402f14 read a static drop of
3.57% on VDD and 3.37% on VSS against the top's share of 1.5%. Its power
analysis gives the top's workload 171 mW at the typical corner, of which the
four panels take 141 mW (35.2 mW each) through the top's M7 to M9 straps.
The bump sites then stood in one array of 5 columns and 9 rows, alternating
between VDD and VSS, so that the sites of one rail were about 67 um apart,
and each site fed five points on the nearest M9 strap of its net. M8 and M9
had one strap of each net every 21.6 um.

The drop map of that run showed two parts. A broad part of 1.5 to 2.5% lay
over the middle of the die, far from any bump of the rail, and a local part
of up to 3.6% lay at the cells at the ends of the rows beside the panels'
and SRAMs' keep-outs. There the nearest M5 strap of the net was up to 5 um
away, and the M1 and M2 rails read about 28 ohm/um together.

2 Grid Variants
===============

Each variant was analysed with OpenROAD's analyze_power_grid, with the layer
resistances and instance powers of that sign-off run, on the routed top of
f402f14 with its grid rebuilt by pdngen. The analysis script was a scratch
file and is not in the repository, so these figures are estimates for the
choice of grid. The figures of the new layout come from its own sign-off
run. The results are given in the following table.

.. list-table:: Worst static drop by grid and bump arrangement
   :header-rows: 1

   * - M5 pitch
     - M8 and M9 straps
     - Bump sites
     - VDD
     - VSS
   * - 5.4 um
     - 1.6 um at 21.6 um
     - one array, alternating, five points on the nearest strap (sign-off)
     - 3.57%
     - 3.37%
   * - 5.4 um
     - 1.6 um at 21.6 um
     - one array, alternating, straps under a 16 um pad
     - 3.47%
     - -
   * - 5.4 um
     - 1.6 um at 10.8 um
     - one array, alternating, straps under a 16 um pad
     - 1.93%
     - -
   * - 5.4 um
     - 1.6 um at 10.8 um
     - one array a rail, 50 um apart, straps under a 16 um pad
     - 1.25%
     - 1.71%
   * - 5.4 um
     - 2.0 um at 10.8 um
     - one array a rail, 50 um apart, straps under a 16 um pad
     - 1.20%
     - 1.57%
   * - 2.7 um
     - 2.0 um at 10.8 um
     - one array a rail, 50 um apart, straps under a 16 um pad
     - 0.86%
     - 1.11%

The M8 and M9 straps cannot be wider than 2.0 um (PDN-0107), and straps of
1.0 um or wider need 1.0 um of spacing. Narrowing the grid's keep-out around
the panels from 1.0 to 0.5 um, which keeps the M5 strap nearest to the
panels' west edge, read 1.21% on VSS, less than the denser M5 straps gave.

3 Fix
=====

The last row was taken (commit f645d9c). The grid stage now writes the
bump-site table from the die and its M9 straps, and the sign-off
configuration of the top reads it from signoff/bcs_top.power.toml, which
`make signoff` compares with the layout's table (step power-sources).
