.. ============================================================================
.. index.rst
.. Kasane-RPU document list
.. ============================================================================

=====================
Kasane-RPU Documents
=====================

Kasane-RPU is the conformal symbology renderer of a helmet-mounted display
generator on IHP SG13G2. Its documents are listed below.

===================================  ===========================================
Document                             Content
===================================  ===========================================
Kasane-RPU Design Specification      the plan of record: units, pipeline,
                                     memories, clocks, resets, floorplan and
                                     derived budgets
Kasane-RPU Interface Specification   what is seen at the ports and registers
Kasane-RPU Design Review             review findings, their fixes and tests,
                                     and the plan changes after the first
                                     full pass
Kasane-RPU Integration Notes         orientations on the chip, power feed
                                     and IR drop, pins and port budgets,
                                     clock insertion, test, resets, host
                                     duties, views and what was not checked
===================================  ===========================================
