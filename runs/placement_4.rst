Fourth placement
================

Commit 3fc1be5 (the map's output queue as a ring) was built from a fresh clone with ``make place TSU_CORES=6``, beside a whole CI run of commit 0a2dfff in another clone (9 passed, 0 failed, about 70 minutes). Synthesis took about 17 minutes, global placement 21, repair and detailed placement 6 and the placement report's global route 5.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - place-2 (371509e)
     - place-4 (3fc1be5)
   * - cells after synthesis
     - 138,310
     - 138,002
   * - core
     - 189.2 x 302.4 um
     - 189.2 x 302.4 um
   * - cells after placement
     - 135,570
     - 134,547
   * - setup WNS at SS
     - -0.140 ns
     - -0.132 ns
   * - setup TNS
     - -13.1 ns
     - -6.0 ns
   * - hold WNS at FF (ideal clocks)
     - -0.004 ns
     - -0.008 ns
   * - SLVT share
     - 15.1%
     - 13.9%
   * - global route overflow
     - 0
     - 0

The report lines::

   setup_wns_slow_ns -0.132
   hold_wns_fast_ns -0.008
   setup_tns_ns -5.962
   cells 134547
   slvt_pct 13.9
   Total          7406569       2157220           29.13%             0 /  0 /  0

Cause and next fix
------------------

The ring removed the map-to-VST loop of place-2, and TNS halved. The worst paths are now the lane handshake, which the unit timing runs did not time as one path: from the intake's output register through the rename lane select, the map's queue room (``ren_ready``, combinational from the lane's bank) and back through the rename window into the wake unit's start of a slot::

   u_intake.task_mode[2]$_SDFF_PP0_ -> u_rename (7 cells, 366 ps) -> u_map (room) -> u_rename -> u_wake.early_slot[29]   slack -131.8
   u_intake.task_mode[2]$_SDFF_PP0_ -> ... -> u_wake.idle$_SDFF_PP1_                                                    slack -131.2

The fix is to give the rename queues a registered room count that allows for the pair sent in the same cycle, so that ``ren_ready`` comes from flops, and to start the wake slot from a registered start. place-3 (a working tree with other RTL) reached -0.065 ns, so the remaining paths are within about 0.07 ns of the target. Not run here: the clock tree, hold after the tree, scan stitching.

``runs/place.png`` is this run's placement picture (``reports/asap7/tsu/base/3_place.png`` of the flow), scaled to 400 pixels wide with ``convert -resize 400x -colors 64``.
