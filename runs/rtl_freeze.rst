==========
RTL freeze
==========

1. Declaration
==============

The RTL in ``rtl/`` is frozen as of commit c1e5c22, the last one that changed it. The runs since
then changed synthesis settings, constraints and the flow only. From here on, a change to ``rtl/``
needs a reason from a report, a review or a failing test, and the change and its reason are
written in the run record that follows it. Line and branch coverage run in CI from the freeze on
(``make ci``, sign-off group ``coverage``).

2. Measured outlines
====================

The outlines below were measured by the floorplan stages on the synthesis of run R4 (Kogge-Stone
carries on the partition's adders of 30 bits and more, and the lanes' operand and flag registers
kept apart). The partition's outline follows its synthesized area at 52% utilization, and the
die follows the partition at 3:2. They are given as the figures that the specification's limits
can take up.

=====================================  ==========================  ===========================
Outline                                Size                        Source
=====================================  ==========================  ===========================
partition ``correlator``               1,609.92 x 714.42 um        ``build/correlator/floorplan.txt``
partition utilization, routed          51% (576,495 um2 of cells   ``build/correlator/final_report.txt``
                                       and macros)
die ``tracker``                        3,300.00 x 2,199.96 um      ``build/tracker/floorplan.txt``
die aspect ratio                       1.500                       width over height
plain channel between partitions       39.84 um                    ``u_corr0`` to ``u_corr1``
=====================================  ==========================  ===========================

The partition holds 22,277 logic cells and 2,731 flops after synthesis, and the top 22,084 logic
cells and 3,861 flops of its own.
