Kasese-PTC
==========

Kasese-PTC is the strip-pattern pointing classifier of the preshower Level-1 trigger ASIC, a
flat sky130 block that answers every calorimeter cluster with one trigger word.

- `Interface <interface.rst>`_: ports, formats, registers, readiness and resets
- `Plan <plan.rst>`_: the specification with its floorplan and clocking
- `Integration notes <integration.rst>`_: both revisions, views, clocks, power and test
- `Timing margins <timing.rst>`_: slack by mode and corner, worst paths, clock trees
- `Verification plan <verification.rst>`_
- `Design review <design_review.rst>`_
- `Releases <releases.rst>`_: what each release changed, its run, verdicts and hashes
