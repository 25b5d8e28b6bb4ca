b01: the base layout fixed
==========================

The J-lead change starts from the base revision's routed database, so that database must rebuild bit for bit from a clean
checkout. Layout r15 was rebuilt twice from clean clones of commit 3774465, each with ``make final`` at the pinned eight
threads. The only change to the flow since s08 is that the GDS is written without time stamps, which KLayout otherwise puts
into every cell's header, so that two merges of one layout give the same bytes.

Both builds gave the same sums, and the DEF is byte for byte the one of sign-off run s08 (layout r15)::

    68bce665c853c7e44b671cce6cafce21c2e9deb84aaad0cc3c78bac484c56c6b  build/ltl/final.def
    797c381e95cf6702cc07352e1ae50ff03c994221f1e59bc88e4f3c7cfbb63d81  build/ltl/final.gds

The sums are recorded in ``runs/base-layout.sha256``. ``make signoff`` of both revisions checks them after the layout step
(``make base-sums``), and ``make base-sums-fails`` shows the check failing on a sum with one digit changed. From here on a
change that moves the base layout needs a reason from a report, a review or a failing test, and the J-lead change is then
made again on it.

Sign-off runs s09 (base) and s10 (J-lead) each rebuilt the base layout from a clean clone once more, at later commits whose
changes touch no input of the base layout, and both matched the sums.
