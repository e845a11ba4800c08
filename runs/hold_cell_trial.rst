Hold cell trial
===============

The run of 52c849d left the pin channel west of the even inbound macro 69%
full, most of it CXL input-port hold buffers, and its record could not say
why those ports took so many. This trial found the cause and chose the hold
cell that the runs of 9009878 and b54fbd0 use. It ran on a copy of the
clock-tree stage of 52c849d that saved its database just before the hold
repair, at 4 threads, one session per variant.

Cause
-----

On that database, before any hold buffer, the path from
``cxl_h2d_data_data[116]`` to ``ingress.h2d_data_port_data_q[116]`` misses
hold by 42.2 ps at FF and 52.9 ps at SS. The port delay counts from a
reference register near the mean clock arrival (241.5 ps early at FF), and
the port register is clocked at 283.7 ps late. The timer gives the two clock
paths no reconvergence credit, although they share the tree down to
``clkbuf_2_2_1_clk_regs``, so the 5% derate on both, the 8 ps uncertainty and
the hold time all count:

.. code-block:: text

   -42.2   slack (VIOLATED)    corner fast, reference host_write_data[227] at 241.5 ps
   -52.9   slack (VIOLATED)    corner slow, reference at 400.6 ps, port register at 465.1 ps

A BUFx2 adds 11 to 15 ps at FF, so each port needs four of them. The first
repair call added two (-18.5 ps left), the second three more (+14.9 ps), one
more than needed. The repair is not wrong; the requirement is large.

Variants
--------

================================ ============ ============ ========== ===========
Hold repair                      Hold cells   Area (um2)   Hold (ps)  Setup (ps)
================================ ============ ============ ========== ===========
BUFx2 (as in 52c849d)            16,451       1,199        +5.0       -10.9
HB4xp67 in every call            10,208       1,041        -12.1      -11.5
HB4xp67 in the first call only   10,209       1,040        +5.0       -11.5
================================ ============ ============ ========== ===========

With HB4xp67 alone the repair stopped at -12.1 ps in every later call
(RSZ-0064), so later calls use BUFx2. With the first call on HB4xp67 the CXL
data path above holds one hold cell and ends at +7.4 ps at FF and +51.5 ps at
SS. The flow takes that variant (9735659).

A fourth session on the global-route database of 9009878 checked whether the
ECO's threshold swaps reach the setup misses there: with and without
HB4xp67 in other threshold flavours allowed, the swaps took setup on that
route from -97.4 to +0.9 ps and left hold at -9.2 ps, so the ECO was left as
it was.

Not recorded
------------

The trial's databases lay in a scratch folder that was removed with it, so
there is no layout picture. Its logs were read for the figures above.
