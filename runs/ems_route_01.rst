ems: first route stage on tree 04 (route 01)
=============================================

``make ems-route`` ran on the clock-tree database of tree 04 (commit 8633804,
route stage of commit fed4469). Global routing, with 0.15 of M4 and M5 and 0.10
of M6 and M7 held back, ended with no overflow after 14 of its 20 congestion
iterations::

    M2      22.93%        0
    M3      28.41%        0
    M4      19.69%        0
    M5      22.31%        0
    M6      23.57%        0
    M7      15.35%        0
    Total   22.23%        0

Repair on the global-route parasitics took setup at SS from -37.5 to -3.0 ps
and inserted 258 hold buffers. After the incremental route the stage reported:

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route, after repair
   * - Setup WNS at SS (ps)
     - -20.4 (``bank_out_data[256]`` into the crossbar)
   * - Setup TNS (ps)
     - -394.5
   * - Hold WNS at SS / FF (ps)
     - +7.2 / -9.9 (bank 10's write data into bank 9)
   * - Cells
     - 70,117
   * - SLVT
     - 3.1%

Detailed routing then stopped in its first pass::

    [ERROR DRT-0255] Maze Route cannot find path of net rx_data3[12] in worker of routeBox ( 159600 0 ) ( 163590 3990 ).

The same error came for lanes 0, 1 and 3 and for ``rel_handle2``, always in
the 4 um gap between the south edge and a partition. ``buffer_ports`` had given
every lane and release port a buffer of its own at the pin, so about 46
buffers per partition sat in a gap one row or so deep, straight under pins
0.072 um apart on M5 and M7. Each of these nets already meets a buffer inside
the partition 4 um further on, so the top's buffer served nothing.

The placement stage now sets the lane and release nets ``dont_touch`` before
``buffer_ports``, so that they drop straight from the south pin to the
partition pin, and keeps them so. That change reruns the top from placement.
No detailed route, final view or GDS of the top exists yet.

The same scripts placed the top again in a worktree whose inputs equal the
next commit's (run ``ems_place_12``): setup 0.0 ps and hold +9.8 ps at
placement, one cell left in the south gap instead of the port buffers, and all
24 items of the floorplan check passing, the channels at 11.682 um among them.
