r05: placement in the resized outline
=====================================

The outline was resized from the first synthesis to a core of 3,202.52 x 2,001.92 um (6,962 sites by
736 rows). The RTL of this run has ``WB_LINES`` 40 and synthesizes to 64,325 cells, 13,771 of them
registers, and 2,627,989 um2 with the macros. At ``WB_LINES`` 64 the same RTL gives 71,136 cells and
14,635 registers.

Results
-------

Every floorplan and scan target is met, the starting utilization included. A trial clock tree was built
on the placed design at both corners to see how far the tree reaches.

========================================== ============== ============== ===============
Figure                                     Global         Detailed       Trial clock
                                           placement      placement      tree
========================================== ============== ============== ===============
starting utilization                       43.4%          43.4%          43.4%
worst setup slack, slow (ns)               -2.25          0.95           0.42
total negative slack, slow (ns)            -252.23        0              0
worst hold slack (ns)                      0.25 ideal     0.25 ideal     0.05 fast
slew and load violations                   not judged     0              0
scan chains                                8 x 1,721 to 1,722 flops
========================================== ============== ============== ===============

The tree builder reported an insertion delay of 4.12 to 4.55 ns at the slow corner, over the 3.5 ns limit,
and 0.43 ns of skew between the registers of ``clk``::

    Clock net "clk" has 13798 sinks.
    Latency 4116.6 - 4548.3 ps, skew 431.7 ps, largest slew at a register 198.2 ps, wire 232791 um

The ``clk_cfg`` port reaches only the clock mux, so the configuration registers hang on the ``clk`` tree
behind it and are not balanced against ``clk`` on their own.

A trial global route on the tree's database (met1 to met4, 30% of each layer held back) used 31% of the
routing resources and left 2,242 gcell edges over capacity, most of them in the middle of the channel
between x = 800 and 2,000 um and y = 800 and 1,400 um, where the placer packs the logic::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    met3            572517        208227           36.37%             3 /  0 / 880
    Total          2669454        821938           30.79%             4 /  4 / 2242

Setup at the slow corner read -0.37 ns on the global routes before any repair there.

Longest paths after global placement
------------------------------------

The worst paths start at ``u_merge.last_merged[7]`` and end at the ``entry_full`` flops of the tag CAM
entries, 18 to 19 cells deep with 9 to 10 buffers, about 2 ns short before repair. After repair the
longest paths run from ``u_axi_rd.hit_rows[0]`` into ``u_rd_order`` (58 to 60 cells) and from
``u_rd_fill.read_tag`` to ``u_rd_fill.read_line`` (45 to 47 cells).

Unchecked: the insertion delay and skew by the project's own measure over registers and macro clock pins,
the shift mode after the tree, and detailed routing.
