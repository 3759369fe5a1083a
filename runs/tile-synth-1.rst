tile-synth-1: setting ENTRIES
=============================

``ENTRIES`` sets the number of subblock buffer entries in each tile. The plan
sets it after the first synthesis of the complete tile, to the value in 4 to 7
that brings the tile nearest the estimate of 23,000 cells. Throughput does not
depend on it, because four credits cover the 16-cycle credit loop.

The complete tile RTL was synthesized flat by Yosys and mapped at SS (RVT
flops, LVT logic) for three values, on commit 37151f1, which added the tile:

.. list-table::
   :header-rows: 1

   * - ENTRIES
     - Cells
     - Entry with its read-mux share
   * - 4
     - 23,986
     - about 2,300
   * - 5
     - 26,424
     - about 2,300
   * - 7
     - 30,936
     - about 2,300

Four is nearest the estimate and is committed in ``fbc_pkg``. The tile bench
measures 4.000 pixels per cycle at four entries, with the credit at tile cycle
11 and the last body beat at cycle 15.

The project flow's own synthesis (RVT, LVT and SLVT, flat adders, every flop
mapped for scan) gives more cells for the same RTL, 31,205 flat and 36,563
counted per unit, because each registered module output costs an inverter when
hierarchy is kept and flat adders trade cells for depth:

.. code-block:: text

   unit                     instances     cells  own cells     each
   fbc_sbbuf                        1     17592       8216    17592
   fbc_sbbuf_entry                  4      9376       9376     2344
   fbc_compact                      1      8493       8493     8493
   fbc_planes                       1      4659       4659     4659
   fbc_tile_ctrl                    1      2358       2358     2358
   fbc_offsets                      1      2033       2033     2033
   fbc_ycocg                        1      1107       1107     1107

The tile is therefore above the requirements' estimate, mostly in the
compactor (8,493 against 4,000) and the buffer's read multiplexers. Neither is
padded nor cut to meet the estimate. The locked planned size for sign-off is
46,000 cells, which the flat netlist meets.
