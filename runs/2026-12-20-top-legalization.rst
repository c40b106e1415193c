Top legalization
================

The first legal top placement (:doc:`2026-12-20-trial-placement`) had reached +0.02 ps in timing
repair and lost 49 ps in detailed placement. Its worst path was internal to the spine:

.. code-block:: text

       8   15.1  197.9  132.0  132.0 ^ _37326_/QN (SDFHx1_ASAP7_75t_L)
      50   51.2  323.3  155.6  623.4 ^ _23282_/Y (OR2x2_ASAP7_75t_L)
       6   19.0  242.9  123.2  828.3 ^ _29011_/Y (AND3x1_ASAP7_75t_L)
                             -49.4   slack (VIOLATED)

The positions before and after ``detailed_placement`` were compared cell by cell. Of the 814
cells moved more than 5 um, most stood on or beside the leaf-cache arrays at the spine's east
edge (x 150.9 to 167.6 um, y 140 to 210 um):

- 344 spine-side port buffers of the L2 port, placed at the spine's edge level with their pins,
  which there is the arrays' own area. They were moved up to 31.8 um.
- 129 ``BUFx12f`` that repair put on the return data to ``u_slice_ne``, in the 2.16 um gap
  between two arrays, where there are no rows. They were moved about 27 um.
- About 300 logic cells of the leaf and return logic west of the arrays, packed by global
  placement at its 60% target and then grown by the scan flops, the port buffers and repair.

Three changes followed, one run each:

1. An L2 port whose pin lies in the arrays' band gets its spine-side buffer west of the arrays
   (``flow/ptw_top/ports.tcl``), and ``scan_en`` and ``test_mode`` are buffered and repaired with
   their case analysis lifted (:doc:`2026-12-20-scan-placement`).
2. Global placement aims at 45% instead of 60%. After it, the scan flops add 15% to the cell area,
   the port buffers and their spine-side partners another 16% and repair about 12%, so 60% became
   more than 85% where the cells were packed.
3. Repair runs a second, short round after legalization, and legalization follows it again.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - TNS (ps)
     - hold (ps)
     - max move in legalization
     - slew violations
   * - first legal placement
     - -49.45
     - -257.08
     - 31.76
     - 31.8 um
     - 462
   * - 1: buffers off the arrays, test nets repaired
     - -46.03
     - -265.08
     - 31.76
     - 30.3 um
     - 327
   * - 2: density 45%
     - -10.47
     - -31.59
     - 33.54
     - 32.9 um
     - 220
   * - 3: repair after legalization
     - 0.00 (worst +1.4)
     - 0.00
     - 33.54
     - 4.6 um in the second pass
     - 182

All figures are at the slow corner with ideal clocks, the placement's wire estimate and the
slices' placed timing views. The worst path is now a miss input: ``miss_vpn[151]`` through its
strip and spine buffers (204 ps with the wire across ``u_slice_nw``) and the five ``XNOR2`` of the
slice-steering fold into its port register, +1.4 ps.

The 182 slew violations that remain are all on the return data (``line_data``), which the
return register drives to all four slices through one ``INVx2`` a bit (44.7 fF, 355 ps against
the 320 ps limit). ``repair_design`` reports these nets as repaired but neither buffers nor
resizes their drivers. On a copy of the final placement, ``repair_design -max_wire_length 150``
left 25 of them with 555 buffers, and ``-max_wire_length 50`` cleared all of them with 7,150
buffers in 4,697 nets. Neither was taken into the flow, and the cause inside the tool was not
found, so these violations stay open for the clock tree stage's repair or a buffer tree of the
return data of its own.

The global route of the final placement (the timing stage, 33 minutes) ended with congestion:

.. code-block:: text

   [WARNING GRT-0115] Global routing finished with congestion.

Its report lists 20,000 congested gcells with a total overflow of 47,002, most of them within
40 um of the die's centre (x 100 to 180 um, y 100 to 160 um), where the return data fans out from
the spine to the four slices' line pins, and over the slices, where only M6 and M7 are free and
every west and east port wire runs. This placement will not route as it stands. The routing
capacity over the slices and the return data's path to the slices are the next work on the top
floorplan, ahead of the clock tree.
