Functional ECO of commit b9b8e7e
================================

These patches and ``eco.mk``, with ``flow/eco_function.tcl``, ``flow/eco_netlist.py``,
``tools/netlist_change.tcl``, ``signoff/uopc_eco.toml`` and ``design_eco.json``, built the first layout of
release 1.2 as a functional ECO on the routed layout of commit a978fa1. That layout passed the whole
sign-off run ``eco4`` (run record 21) and was not handed over, since its fill drop still let a stale fill
be written after a reset of both domains (design review, R43).

Release 1.2 is now laid out from its own RTL by ``make all``, and none of these files is part of the build
or of CI. They run at commit 0b836e4, where ``make eco`` applies the patches to a copy of the sources and
lays out the ECO under ``build/uopc_eco/``.
