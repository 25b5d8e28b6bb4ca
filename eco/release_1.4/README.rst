Release 1.4's J-lead change
===========================

These are the patch, the patch's mapped logic and the change stage of release 1.4's J-lead revision, whose filter compared
positions floored to 1/64 lead. The current layout does not use them, and nothing builds or checks them. They run at commit
fc5a08c, as ``eco/jlead.patch``, ``eco/ltl_jlead_logic.sv`` and ``flow/jlead_eco.tcl``, with ``make final REVISION=jlead``.
