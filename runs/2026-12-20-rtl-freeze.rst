RTL freeze
==========

The RTL is frozen at commit ``87dfb1d``, the commit that set nine scan chains a slice and twelve
at the top. The routing pass changed no RTL after it. From here on, an RTL change needs a reason
from a report, a review or a failing test, and comes with its own run record.

Coverage joined CI at the freeze. ``signoff run --only lock,design,bench,mutants,coverage`` passes
at both levels (:doc:`2026-12-20-coverage`): the slice covers 100% of its lines and branches, and
the top 99.81% of its lines and 99.48% of its branches, with one excluded ``default`` arm whose
reason stands in ``signoff/ptw_top.toml``.

Outline from the routed slice
-----------------------------

The check script measured the routed, filled slice (``build/ptw_slice/final.odb``) by the plan's
definition of utilization, which counts standard cells with taps, hold and clock buffers, and the
macros, over the core area, and leaves fill out:

.. code-block:: text

   check_floorplan: utilization 55.4% (cells 4625 um2, macros 2656 um2, core 13142 um2)
   check_floorplan: threshold flavours R 1423 L 27978 SL 200, SLVT 0.7%

At 54% the core needs (4,625 + 2,656) / 0.54 = 13,483 um2. The core height stays at the west
column's 120.96 um, so the core is 111.672 um wide on the 0.216 um site grid (517 sites), and the
outline adds 2.16 um on every side.

.. list-table::
   :header-rows: 1

   * - item
     - built now
     - at 54%
   * - slice core
     - 108.648 x 120.960 um (13,142 um2)
     - 111.672 x 120.960 um (13,508 um2)
   * - slice die
     - 112.968 x 125.280 um (14,152.6 um2)
     - 115.992 x 125.280 um (14,531.5 um2)
   * - top die
     - 293.544 x 265.680 um (77,988.8 um2)
     - 299.592 x 265.680 um (79,595.6 um2)

The top's width is the two port strips (6.048 um each), two slices and the 55.512 um spine, and
its height is two slices, the 10.8 um channel and 2.16 um above and below. The databases of this
pass are built at the current outline, which the check allows (40% to 56%). The 54% outline is
the one to lock; the slice will be built at it in the next placement.
