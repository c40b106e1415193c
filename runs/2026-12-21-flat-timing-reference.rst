Flat timing against the top's own port budgets, and the clock report
====================================================================

``make flat-timing`` times the top's netlist with the four slices' netlists and parasitics in one session, at SS
and FF, from the sign-off runs' folders. Its port budgets come from the same SDC as the top's own sign-off, which
counts them from the mean clock arrival. In a flat session that mean took in the slices' 22,224 registers as well
as the top's, so the reference was a slice register (``u_slice_ne/_48285_``) near a mean of 524.2 ps, and the
script judged other budgets than sign-off does: whole-design hold at SS read -100.1 ps against the top's own
-49.3 ps.

Fix
---

Sign-off's top run sees the slices and the leaf-cache arrays as macros, so its mean counts only the top's own
registers. The flat session now holds the clock inputs of the slices (the eight cells behind their ``core_clk``
pins) and the three arrays at 0 while the SDC is read, which leaves them out of the mean, and then releases them.
It prints the mean that it used next to sign-off's own figure from ``report.json``.

.. list-table:: Flat timing on the second pass's sign-off folders, slack in ps
   :header-rows: 1

   * - 
     - SS before
     - SS after
     - FF before
     - FF after
     - top's own, SS / FF
   * - whole design, setup
     - -98.1
     - -92.3
     - 110.6
     - 100.7
     - -92.0 / 100.8
   * - whole design, hold
     - -100.1
     - -49.5
     - -43.2
     - -21.8
     - -49.3 / -21.6
   * - across the slices' boundary, setup
     - 31.1
     - 20.6
     - 351.8
     - 327.6
     - 
   * - across the slices' boundary, hold
     - 0.7
     - 0.7
     - -1.1
     - -1.1
     - 

The mean is now 575.2 ps at SS and 356.7 ps at FF, against sign-off's 576.0 and 356.9. The worst setup path
across the boundary is now a port path (``scan_in[35]`` to ``u_slice_se/_47204_/SI``), whose budget moved with
the reference; the worst register-to-register path across it is unchanged at +31.1 ps. The remaining 0.2 to
0.8 ps of difference in the mean was not traced; the flat session reads the slices' netlists where sign-off reads
their timing view.

Clock report
------------

``make clock-report`` writes the clock insertion and skew of each level at SS, TT and FF, and the arrival
difference of every launch and capture pair that crosses a slice pin. It fails on a missing netlist or
parasitics file, a cell without Liberty, an SDC error or an empty section; ``make clock-report-fails`` shows a
missing SPEF and a stopped clock failing. On the second pass (mean [min to max] and skew, in ps):

.. list-table::
   :header-rows: 1

   * - 
     - SS
     - TT
     - FF
   * - slice alone
     - 360.4 [330.6 to 414.6], 84.0
     - 265.4, 70.0
     - 214.3, 62.7
   * - top's registers, ``core_clk``
     - 575.2 [504.8 to 622.8], 117.9
     - 431.2, 93.5
     - 356.7, 84.6
   * - slices' registers in the flat design
     - 508.4 [476.6 to 564.3], 87.7
     - 389.3, 76.1
     - 326.7, 70.2
   * - capture minus launch, slice to spine (median)
     - +82.2 [-49.4 to +124.5]
     - +53.7
     - +35.3 [-52.8 to +84.2]
   * - capture minus launch, spine to slice (median)
     - -93.3 [-112.8 to -5.5]
     - -62.8
     - -48.4 [-77.8 to +2.1]

The slices' registers are clocked 67 ps before the spine's at SS. The tree builder balances a slice's clock pin
by the clock tree paths of its timing view, which span 289 to 443 ps at SS, wider than where the slice's
registers sit. The third pass (:doc:`2026-12-21-third-pass`) lines the two up from the slice's measured mean
arrival.

Unchecked: inside a slice the flat design puts the registers 328 ps after the slice's clock pin at SS, against
360 ps for the slice alone; the slice's own SDC drives its clock port from a BUFx4, which may account for it, but
that was not traced. The boundary pairs are traced from the netlist and include the scan (SI) checks.
