Clock tree on the frozen RTL
============================

The clock-tree stage on the scan database of commit e00ebad, first as it stood
in commit 43b8992 and then with the tree builder's ``-obstruction_aware`` and
``-repair_clock_nets`` options (commit 11ad635). Both ran with
``FLOW_THREADS=6``. Skew figures are from ``scripts/target_clock_skew.tcl`` on
each ``cts.odb``, with parasitics estimated from placement at the slow corner.

The slot registers of ``dev_rsp`` and ``dev_bi`` now take an enable, so no port
register sits behind a clock gate in either run.

.. image:: clock_tree_obstruction_aware.png

The picture (``make image``) shows the stage's database.

Results
-------

============================================= =========== ============ ============
Figure                                        Target      43b8992      11ad635
============================================= =========== ============ ============
Cells after the tree and repair                           137,462      135,351
Hold endpoints before repair                              7,420        6,655
Hold buffers                                              13,030       10,933
Worst hold slack after repair                             -19.9 ps     -2.6 ps
Worst setup slack after repair                            0.7 ps       1.5 ps
Latency at the registers                                  373 to 610   332 to 562
Mean latency of the free registers                        488.1 ps     440.7 ps
Core clock skew, flops and SRAM clock pins    80 ps       236.9 ps     230.5 ps
Core clock skew, flops only                               171.1 ps     164.8 ps
Port registers around their mean              25 ps       52.7 ps      52.7 ps
Port registers behind a clock gate            none        0            0
============================================= =========== ============ ============

The shorter tree needs about 2,100 fewer hold buffers, and the stage keeps the
second configuration.

What sets the skew
------------------

Of 11,589 free sinks, 11,310 arrive within 50 ps (425 to 475 ps). The skew
comes from a few groups at either end:

- The 64 ``bias.check_data`` registers arrive at 554 to 562 ps. Their leaf
  buffer hangs on a level-7 buffer with 15 loads, over a wire with 67 ps of
  delay and a 222 ps slew at the leaf's input:

  .. code-block:: text

      15   77.2   75.2   49.6  432.4 ^ clkbuf_7_40__f_clk_regs/Y (BUFx12_ASAP7_75t_L)
                 222.0   67.3  499.7 ^ clkbuf_leaf_1156_clk_regs/A (BUFx8_ASAP7_75t_L)
      10    7.2   28.2   62.4  562.1 ^ clkbuf_leaf_1156_clk_regs/Y (BUFx8_ASAP7_75t_L)

- The gated groups of the engine's decide registers arrive at 495 to 500 ps,
  55 ps after the free registers. The stage only delays early gates, so late
  ones stay late.
- The SRAM clock pins of bias way 3 arrive at 332 ps (tag) and 387 ps (data),
  because the branch one level above their nearest leaf is a high level of the
  tree there.

Without the ``bias.check_data`` leaf, the flops would span about 100 ps. None of
these has been changed yet, so core clock skew stays open.
