S1 and S2: first synthesis and the choice of SELECT_LARGEST
===========================================================

The first synthesis of the complete RTL in ORFS (WC corner, empty adder
map, ``-noabc -booth``, RVT first) gave these counts, taken from
``build/<level>/reports/synth_cells.rpt``::

    level              ec_partition
    cells              24906
    flops              3085
    cell area          3110.5 um2
    Vt mix             RVT 20568 LVT 385 SLVT 3953 (SLVT 15.9%)

    level              ec_cluster
    cells              10723
    flops              1816

With K = 24 the cluster came to 4 x 24,906 + 10,723 = 110,347 cells against
the estimate of 106,000. Only the selector's sorter scales with K, so K was
set to 16, the lowest value the plan accepts. The top then synthesized to
7,757 cells, 107,381 in all, which is the nearest of the accepted values.
The partition stays 3.8% above its own estimate. No logic was added or cut.

One intermediate synthesis of the top used SLVT for 29.9% of its cells,
over the 28% limit, so the top now maps to RVT and LVT only and its timing
still closes at placement (T1).

=====================  ========  ========
cells                  K = 24    K = 16
=====================  ========  ========
ec_partition           24,906    24,906
ec_cluster (own)       10,723    7,757
cluster total          110,347   107,381
=====================  ========  ========
