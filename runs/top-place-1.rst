top-place-1: first placement of the top
=======================================

On commit 5db4401, the top was synthesized with the tile as a black box (Liberty written from the
placed tile) and placed on the planned floorplan, derived from the tile's
outline: die 618.084 x 192.780 um, spine 50.76 um, channels 10.908 um, east
block 32.83 um. 40,887 standard cells were placed, 10,225 of them scan flops,
with no electrical violations.

Setup met at SS with +8.9 ps, TNS 0, and hold with +34.5 ps. The worst path was
in the register-port crossing:

.. code-block:: text

   Startpoint: u_reg_cdc.hold_address[7]$_DFFE_PP_
   Endpoint: u_reg_cdc.hold_read_data[0]$_SDFFE_PN0P_

The placer pulled the eight tile clock gates into the east block, next to the
sequencer that drives their enables. They are now placed fixed beside each
tile's clock pin by the floorplan script, because their output is the tile's
clock.

Not checked in this run: the clock tree, routing, IR drop and hold at FF.
