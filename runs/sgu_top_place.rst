sgu_top placement
=================

Run 4 placed the top with the four partitions as macros (their abstract and
timing models from run 3) and the 16 SRAMs on the designed floorplan.

The worst paths were the lanes into the partition model, -73.5 ps, of which
39 ps was an input buffer that port buffering had put on each lane port, and
in the logic of the top the cycle-4 pick to the bank SRAM address, -60.1 ps
(``u_scheduler.ready_after[2]_reg`` to ``addr_in[7]`` of bank 1, 23 cells,
980 ps against 920 ps required by the SRAM's 50 ps setup with its 10%
derate). The lane ports are now left unbuffered, as the partition's are, so
that the delay lines stay the first cells, and placement runs setup repair
after electrical repair, with the fixed capture column held.

Run 5 then read -19.4 ps, again on the lanes with an ideal clock. The worst
path of the logic of the top is the pick to the SRAM write enable, -2.6 ps
(``bank_select[16]_reg`` to ``we_in`` of bank 4, 20 cells). Hold at FF reads
-16.1 ps at the ``wd_in`` pins of the 32x46 SRAMs, whose 60 ps hold
requirement the hold buffers after the tree must meet.

=====  ======  ======  =======  ======  ========
Run    WNS ps  TNS ps  Hold ps  Cells   Area um2
=====  ======  ======  =======  ======  ========
4      -73.5   -7,107  -16.2    37,774  27,572
5      -19.4   -1,323  -16.1    38,130  30,698
=====  ======  ======  =======  ======  ========

Global routing has not been run, so overflow is not known.
