r03: shape of the top row
=========================

The first top floorplan sized the end stages by need and gave a row of
715.39 x 227.88 um (3.14:1), against the specification's row of about 4:1. It
placed with +10.9 ps and globally routed with +15.5 ps and no overflow.

Stretched to 4:1 (914.11 x 227.88 um), placement missed by 96 ps::

    u_output.window_addr[1][2] -> u_output.hold_request   -96.0 ps
      40:1 look-ups of the untaken-row flags for four window entries (600 ps of
      logic), then four buffers of wire to a register placed near u_seq
    dec_ready -> u_output.block_count[8]                   -44.0 ps
      the port at the east edge, the counter pulled west by the status path

Both are RTL depth and placement pull, so both were fixed in the RTL. The output
stage now decodes its hold window into a row mask at the window's own edge, so the
request is one AND-OR deep, registers the last beat's transfer before the block
count, and the status counters reach the ring node through two registers.

.. list-table::
   :header-rows: 1

   * - run
     - row
     - placed WNS
     - TNS
   * - before
     - 4:1
     - -96.0 ps
     - -526.7 ps
   * - after
     - 4:1
     - +93.0 ps
     - 0

The 4:1 row is kept. Its end stages have room to spare, and the north strip stays
free for the late change.
