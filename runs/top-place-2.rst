top-place-2 to top-place-4: the drain's wires across the die
============================================================

The RTL fixes for the header throughput and the all-lane drain added a lane
empty flag, which the sequencer reads, and eight clamp-enable copies, one per
lane. Both cross the die between the lanes and the east block, and the first
two placements after them missed setup on exactly those wires.

top-place-2 (commit 3afd069) missed by 46.9 ps on one path. The lane's empty flag took
``quad0_valid`` straight from the pin through an AND tree to a flop that the
placer put toward the sequencer:

.. code-block:: text

   Startpoint: quad0_valid (input port clocked by core_clk)
   Endpoint: g_lane[0].u_lane.empty$_SDFF_PN0_
                232.0   76.4  789.0 ^ place4228/A (BUFx12f_ASAP7_75t_SL)
                             -46.9   slack (VIOLATED)

The port valid is now registered at the port before it joins the flag. The
sequencer already waits two cycles after closing the lanes before it judges
them again, which covers the extra cycle (the top bench's sleep, resets and
orders runs pass on eight seeds each).

top-place-3 (commit 4bce654) missed by 40.6 ps, TNS -159.7 ps, from lane 7's empty flag through
the sequencer's state logic to lane 0's clamp-enable copy, about 550 um west:

.. code-block:: text

   Startpoint: g_lane[7].u_lane.empty$_SDFF_PN0_
   Endpoint: u_pwr_seq.clamp_enable[0]$_SDFFE_PP1P_
                             -40.6   slack (VIOLATED)

The sequencer now decides into one clamp request and one credit request, and
each lane's copies load from them a cycle later, so the long wire has a cycle
of its own. The clamps therefore close one cycle later on a rail fault.

top-place-4 (commit bd96147) met setup with +7.2 ps, TNS 0, and hold with +49.2 ps at SS, with
37,166 cells counted per unit and a design area of 88,675 um2. The worst path
is now a body output port:

.. code-block:: text

   Startpoint: g_lane[6].u_lane.u_body_slice.out_data[42]$_DFF_P_
   Endpoint: body6_data[42] (output port clocked by core_clk)
                               7.2   slack (MET)

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Worst path
   * - top-place-2
     - -46.9
     - -46.9
     - ``quad0_valid`` to lane 0's empty flag
   * - top-place-3
     - -40.6
     - -159.7
     - lane 7's empty flag to lane 0's clamp enable
   * - top-place-4
     - +7.2
     - 0
     - lane 6 body register to ``body6_data[42]``

.. image:: top-place.png
   :width: 600

The picture shows top-place-4: the tiles' outlines in the north and south
rows, the staging regfiles in the spine and the header cache's SRAMs in the
east block.

Hold is reported at SS only; the placement stages do not load the FF corner.
