=======================================
Run D1: the drop estimate at placement
=======================================

1. Fault
========

The own check ``place_ir`` runs ``flow/ir.tcl`` on the placed partition and compares each rail's
worst static drop with 1% of 1.2 V. It read 25.20 mV on VSS and 2.90 mV on VDD, at the port
buffers in the partition's south-east corner. Sign-off's ``ir`` check of the routed partition (run
R6, ``final.odb`` SHA-256 ``7af0be8d...``) reads 1.20 mV at worst and 0.63 mV at the same cells.
Both analyses have the same grid and take the same 21 TopMetal1 pins per rail as sources: the grid
solver uses a net's pins whenever it has any, so the ``-source_type FULL`` option of the estimate
never applied.

2. Cause
========

The estimate was the side in error, for two reasons.

* Resistances. ``read_constraints`` sources the platform's RC settings, whose ``set_layer_rc``
  values are fitted to signal wires. The grid solver reads them before the database values, and
  the placed database carries them too. The grid was therefore solved with Metal1 at 1.367 ohm per
  square instead of the kit's 0.135, Metal2 at 0.507 instead of 0.103, and Via1 to Via4 at 2 ohm
  per cut instead of 20. Sign-off uses the technology LEF's values.
* A meshing step of the solver at one VSS via stack (x 1530.4 um, y 18.9 um). The VSS pin stubs of
  ``input7313`` (MY) and ``unl_corr[10]$_DFF_P_`` (MX) meet from opposite sides of the rail with
  edges 5 nm and 15 nm apart. The solver slices the merged shape into strips and models each as a
  wire of that width, which adds 116 ohm and 27 ohm that the layout does not have (from
  ``write_pg_spice``). The rail east of the stack then sits on a 25 mV plateau. No VDD stack has
  such a pair, and the routed database has no MY or R180 cells, so sign-off does not see it.

The power accounts for little of the gap: the estimate's vectorless 55.8 mW against the
workload's 39.9 mW.

3. Fix
======

``flow/ir.tcl`` now reads each layer's ``RESISTANCE`` from the technology LEF and sets it before
the analysis, and stops if a routing layer or an upper cut layer has none. The values used are
written into the report. The 1% threshold and the 0.1 input activity are unchanged. The table
below gives both analyses at the same cells (mV, estimate on ``place.odb``, sign-off on
``final.odb``).

==================================  ==========  =========  ========  ==========  =========  ========
Cell                                VSS before  VSS after  sign-off  VDD before  VDD after  sign-off
==================================  ==========  =========  ========  ==========  =========  ========
``input7256``, south-east corner    25.20       4.64       0.63      0.88        1.24       0.95
``input7316``                       23.40       4.47       0.53      0.12        1.16       0.45
``input7313``, west of the stack    0.41        2.20       0.56      0.40        2.34       0.39
worst of the partition              25.20       4.64       1.20      2.90        2.36       1.05
==================================  ==========  =========  ========  ==========  =========  ========

The corrected estimate predicts sign-off's worst drop within a factor of 4 on each rail (3.9 on
VSS, 2.2 on VDD), and lies within 0.5 to 3.2 times sign-off for 90% of the cells (median 1.3).
About 2.3 mV of the 4.64 mV in the corner is still the solver's step at the stack, and the rest is
the higher vectorless power. Run on the routed database, the corrected script reads 1.78 mV (VDD)
and 1.85 mV (VSS), 1.5 to 1.7 times sign-off. The stage now ends:

::

   VDD  worst drop    2.36 mV  limit  12.00 mV
   VSS  worst drop    4.64 mV  limit  12.00 mV
   PASS static drop at placement within 1.0% on both rails

4. Bad input
============

``tests/cases/vss_straps_removed.py`` copies the placed partition and removes 17 of the 21 VSS
TopMetal1 straps with their pins, keeping the straps at both ends and the outermost strap over each
SRAM. The estimate then ends ``FAIL static drop at placement over 1.0%: VSS drops 19.40 mV``. With
11, 6 or 5 straps kept it still passed (5.76, 7.80 and 8.14 mV), and sets that left an SRAM
without a strap stopped the solver with PSM-0069, which fails the stage without a verdict line.

5. Not run
==========

No new sign-off drop analysis was made: the figures above use run R6's, on the same
``final.odb``. The top's estimate, rebuilt with the same script on the placement of run T7, reads
2.20 mV on VDD and 2.23 mV on VSS (0.073500 W for the top's own cells, and each partition at its
estimate's 0.055800 W). The comment on the top's TopMetal1 pitch in ``flow/pdn.mk`` (10.5 and
3.6 mV) quotes estimates made with the platform's resistances, and stays as written, because
changing the file would rebuild every layout from the power grid on.
