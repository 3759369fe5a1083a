tile-place-1 and tile-place-2: reset port at placement
======================================================

The first placement of the full tile (commit c778c98, ENTRIES = 4, 2:1 outline of
137.70 x 68.85 um at 56.3%) missed setup by 45.4 ps, TNS -326.6 ps. Every
failing path started at the ``rst_n`` port:

.. code-block:: text

   Startpoint: rst_n (input port clocked by core_clk)
   Endpoint: u_ctrl.pixel_write$_SDFF_PN0_
                         463.0  463.0 ^ input external delay
     10   28.2  157.7   79.5  729.4 ^ _37114_/Y (BUFx2_ASAP7_75t_SL)

The reset entered the tile unregistered, and its buffer tree had to fit in the
tile's 0.40 ns share of the boundary path. Adding ``repair_timing -setup`` to
the placement stage gave tile-place-2 at +12.5 ps and TNS 0, still with the
reset as the worst path. The worst register-to-register path then had 90 ps
(``u_ctrl.read_entry`` to ``u_compact.channel_rank``).

The cause was fixed in the RTL after this run: the tile now registers
``rst_n`` before its units, and only the port valid, credit and idle flops see
the pin. The next placement is recorded with the clock-tree run.

SLVT cells were 10.9% of the placed cells (3,305 of 30,327), against the limit
of 35%.

tile-place-3 placed the tile again with the registered reset (commit 217e09a). Setup met with
+27.6 ps and TNS 0, and hold with +29.8 ps at SS. The worst path now starts at
``body_ready``, which loads the body output register and its skid entry:

.. code-block:: text

   Startpoint: body_ready (input port clocked by core_clk)
   Endpoint: u_ctrl.body_data[18]$_DFFE_PP_
                              27.6   slack (MET)

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Worst path starts at
   * - tile-place-1
     - -45.4
     - -326.6
     - ``rst_n``
   * - tile-place-2
     - +12.5
     - 0
     - ``rst_n``
   * - tile-place-3
     - +27.6
     - 0
     - ``body_ready``
