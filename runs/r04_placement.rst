r04: placement in the first outline
===================================

The RTL at ``WB_LINES`` 64 synthesized to 69,168 cells, 14,213 of them registers, and 2,661,952 um2 with
the macros. In the first outline (a core of 3,039.68 x 1,898.56 um, sized from the estimate of 37,000
instances) the floorplan started at 48.7% utilization against the specification's 44%, so the floorplan
check failed on utilization. Every other floorplan and scan target was met: eight chains of 1,776 or 1,777
flops, no object in the keep-out, every pin on its edge and both macro rows as planned. This run led to the
larger outline of r05.

Cause
-----

The first placement of this netlist left 23 slew violations after detailed placement, on nets that
legalization had stretched where cells were dense::

    Pin                                    Limit    Slew   Slack
    u_merge.w4_entry[0]$_DFFE_PP_/D         0.75    1.32   -0.57 (VIOLATED)
    u_rd_fill.stage_info[105]$_DFF_P_/SCD   0.75    1.30   -0.55 (VIOLATED)

Fix
---

Design repair now runs again after the first legalization, followed by a second legalization.

================================== ================== ============ ===========
Figure                             Global placement   Before fix   After fix
================================== ================== ============ ===========
worst setup slack, slow (ns)       -0.49              0.59         0.48
total negative slack (ns)          -1.09              0            0
worst hold slack, ideal (ns)       0.15               0.15         0.15
slew and load violations           not judged         23           0
cell area with macros (um2)        2,924,731          2,931,536    2,931,724
================================== ================== ============ ===========

The timing is at ss_100C_1v60 for the cells and the SRAMs' typical view derated by 10%, with 5% derates
on cells and nets and 0.4 ns of setup uncertainty, under ideal clocks.

Longest paths
-------------

Depth counts the cells on the path other than the launching flop, buffers included. The wire column is
the share of the path delay that lies on wires, which is small before routing because the estimate puts
most of a wire's load into the driving cell's delay.

=========================================== ============================================ ======= ======= ======
Start                                       End                                          Slack   Depth   Wire
=========================================== ============================================ ======= ======= ======
``u_evict.fetch_entry[0]``                  ``u_evict.try_line[15]``                     -0.494  17      1.2%
``u_axi_rd.hit_entry[1]``                   ``u_rd_order.line_done``                     -0.313  52      0.7%
``u_axi_rd.hit_entry[1]``                   ``u_rd_order.beat_addr[9]``                  -0.071  46      0.8%
``u_merge.w2_line[1]``                      ``u_tag_cam.free_count[6]``                  -0.056  25      0.9%
``u_rd_fill.in_tag[5]``                     ``u_merge.w2_data[30]``                      -0.009  25      4.0%
``u_ecc_cache.read_pins[159]``              ``u_ecc_cache.evict_pins[79]``               0.481   36      0.3%
``u_axi_rd.r3_line[18]``                    ``u_ecc_cache.read_pins[159]``               0.727   44      0.7%
``u_csr.cfg_low_water[4]``                  ``u_evict.fetch_entry[0]``                   0.801   43      1.0%
=========================================== ============================================ ======= ======= ======

The first five rows are from global placement, before repair, and the rest from detailed placement.

Unchecked: hold at the fast corner, the clock tree and routing.
