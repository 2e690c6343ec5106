Whole sign-off run of commit e5bfe44 and the release attempt
============================================================

A clean checkout of commit e5bfe44 with an empty build folder ran ``make
signoff SIGNOFF_FLAGS=--record`` (synthesis, layout, hand-off views, the whole
sign-off run with ``--record``, then the own checks). The layout came out
byte for byte equal to the working build's. The run ended:

.. code-block:: text

   PASS  lock rebuilt size structure design bench crossings equiv coverage rtl
         gatesim mutants drc grid lvs power placement macros electrical
         parasitics slack corners ir routing goals
   N/A   frozen (the configuration freezes nothing), antenna (the kit has no
         antenna rules), levels, faults, record (figures written, not compared)
   ERROR clocks, sdc, constrained, exceptions
         error run: openroad had not finished after 60 minutes
   SIGNOFF FAIL rotuma_crf (not signed off): 25 passed
   figures: synth_cells=86218 die_area_um2=65841 core_area_um2=64283
            cell_area_um2=17845 power_mw=81.686 setup_slack_ns=0.005744
            hold_slack_ns=0.007713 ir_drop_pct=1.74

The four errors are one timing audit of the func and shift modes at SS,
which ran past its time limit. The whole run of commit 899e088 passed the
same checks, on a layout without the routed slew repair. This run shared the
machine with the release run and with CI, and the audit was not run again,
so whether it needs more time or hangs on the new layout is not known. It
stays in signoff/pending.

The own checks on that layout: scan shift passed through all 16 chains (and
failed on a broken chain), the four-state reset check passed (and failed on a
missing reset), SLVT 2.10%, gated flops 99.84% with all 3,398 register-level
gates below a unit gate, utilisation 49.31% (missed), no SRAM enabled at
idle. The power shares had not finished when the session ended, so the idle
and 25% load figures on this layout are not measured.

The release run (``signoff run signoff/rotuma_crf.toml --release --out
build/signoff_release``) was started on the same build beside the whole run.
It passed 13 checks and was killed at 504 s with exit 137, out of memory. It
was not started again, release 1.0 was not made and no tag was set.
