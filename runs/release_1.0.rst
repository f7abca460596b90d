.. ------------------------------------------------------------------
.. release_1.0.rst  Release 1.0 of nacrite
.. ------------------------------------------------------------------

===========
Release 1.0
===========

Release 1.0 is run 15 (``runs/signoff_15.rst``): RTL commit 5be4a2e, flow
and hand-off views at commit 1b61d0e. Later commits change only records,
documents and the project's report scripts, none of which a stage of the
flow reads.

1 Verdict
=========

- Whole sign-off run, ``make signoff SIGNOFF_FLAGS=--record`` (that is
  ``signoff run signoff/nacrite.toml -j 8 --record``): ``SIGNOFF PASS
  nacrite: 29 passed; not applicable: frozen, antenna, levels, faults,
  record``.
- Release run, ``signoff run signoff/nacrite.toml --release -j 8 --out
  build/signoff/release``: ``SIGNOFF PASS nacrite: 30 passed; not
  applicable: frozen, antenna, levels, faults``, the record check among
  them (main figures within 2% of ``runs/signoff.csv``); console excerpt in
  ``runs/signoff_15/release_report.txt``.
- The project's own checks, ``make checks``: all pass
  (``runs/signoff_15.rst``, section 4).
- ``signoff/pending``: empty.

2 Views
=======

The text views are committed in ``views/`` and compared with their rebuilt
copies by the sign-off run's ``rebuilt`` check (9 of 9 passed). Their
sha256:

==============================  =======  ================================================================
File                            Bytes    sha256
==============================  =======  ================================================================
``views/nacrite.lef``           76,705   22a26afcfdd796b3740099f7caa50003279afeaf3fc1dbd69b8d1bb0af810d5c
``views/nacrite_ss.lib``        349,422  3ff5c7752a0995e8430613e56ffb8781c627c4acf305f49673ffad2eadaa6432
``views/nacrite_ff.lib``        348,306  0b4b7910c05656f6150ee5f4e02980e75a0e9b6f0da4454d3dc1f238d332a71b
``views/nacrite_tt.lib``        348,785  973b403d89c25147c0dbf9f0c8c5ede565880cf6d87dd331593ac78576752d83
``views/nacrite_func_ss.sdc``   191,774  7cdbfe88a69591171ef389eacab0b978ba739c15f7554217a00de8babedc4582
``views/nacrite_func_ff.sdc``   190,914  7b1852ee55ea3a526d756703d31bcd631daf71b57281330a4671b83f3dc328e4
``views/nacrite_shift_ss.sdc``  205,183  bac2b9e09ecd8868809381e8bd21032a19d27f834857df22806e3db5041060c1
``views/nacrite_shift_ff.sdc``  205,771  418988b23e824e0761242674bdbc0d731602fa051dee770d011132ffdd6f629a
``views/nacrite_chains.txt``    571,081  b6c7254215de7e05accf69f46d68d81889f25efd9d1512849ffd61c5dbf73ae3
==============================  =======  ================================================================

The layout views are not committed. ``make release-record`` printed the
size and sha256 of the files that the release build wrote in
``build/final/``:

========================  ==========  ================================================================
File                      Bytes       sha256
========================  ==========  ================================================================
``nacrite.gds``           93,764,170  aaff102888b43f2657a9f538992db1012d4d149bae2552c038b5142b53ea7699
``nacrite.v``             25,326,006  08307c1d75ae9cf5a66084eef8b30194b83687570be117cdac17fc1433be272a
``nacrite.def``           84,268,684  93ee1cc4c066bdba50686aaa0796c0e590c1a0f0dfce2c255af11c628a0984e7
``nacrite_slow.spef``     83,976,433  a40def8751ad98ea57b1e3a068097d1db90ee19a0bed34a42d69f7ac5898c07e
``nacrite_fast.spef``     83,976,433  7ad780b79d31b9d8e364b0dc1e4dd3e40f65d88399811787bb9b663dae46015a
``nacrite_typical.spef``  83,976,433  8ff0f4cf27c1c9a8ea2df5fc27d8adf457ce45be04d22babea67ecc5963d15cb
========================  ==========  ================================================================

The GDS and SPEF carry their date, so their checksums change with every
rebuild; the committed text views do not.

3 Report Files
==============

``make release-reports`` (``scripts/release_reports.py``, with
``scripts/release_timing.tcl``) wrote ``runs/release_1.0/`` from run 15's
build and its whole sign-off run (``build/signoff/nacrite``, not the
``--release`` run). Each text file names its generator and sources in its
first line.

=====================================  ==================================================================
File                                   Contents
=====================================  ==================================================================
``timing_MODE_CORNER_CHECK.rpt.gz``    func and shift, SS and FF, setup and hold: the worst path to each
                                       of the 100 endpoints of least slack in each path group, timed one
                                       corner a session on the final netlist and SPEF (gzip)
``clock_ss.rpt``, ``clock_tt.rpt``     the clock report (``make check-clock``) of the final database
``ir.txt``, ``ir_drop.png``            the sign-off's static drop per rail, its ten worst nodes, the map
``power.txt``                          the sign-off's power on the workload, by group and by cell class
``electrical.txt``                     the sign-off's slew, capacitance and fanout reports per mode and corner
``router.txt``                         global and detailed routing and the ECO stage's summary
``drc.txt``                            the sign-off's drc check and its markers by rule
``routed.png``                         the routed layout (``make images``)
=====================================  ==================================================================

The worst setup path at SS is 8.8 ps, the worst hold 7.3 ps at SS and
7.0 ps at FF, as in the sign-off run. The power file adds the per-instance
table by cell class (36.3 mW); the sign-off total of 52.8 mW is 16.5 mW
higher, all of it in the macros' power beyond their Liberty
(``macro_mw`` in the locked limits).

4 Rebuild From a Clean Clone
============================

One run. A clean clone of commit 65261cb (the flow, constraints and views
of the release, commit 1b61d0e; later commits change only records,
documents and report scripts that no stage reads) was made with an empty
``build/``, and ``make signoff`` was run once in it, wrapped in
``/usr/bin/time -v``. It took 2 h 27 min 40 s of wall time (21:09:07 to
23:36:47 UTC on 2026-12-23; 30,063 s of user time, 19.96 GB peak), on a
machine of 15 cores that was also routing a second copy of the same build
in the project's own checkout. The result:

- ``routed.odb``, ``eco.odb`` and ``final/nacrite.odb`` equal those of the
  second copy byte for byte (sha256), and the sign-off's ``rebuilt`` check
  found the nine committed views equal to the rebuilt ones;
- ``make checks`` passed: ``check-sdc`` within 0.000 ps at all four mode
  and corner pairs, ``check-parent`` 7.3 ps of block hold at SS and 7.0 ps
  at FF, and the shift, four-state, SLVT, refill, clock and LEF checks;
- the whole sign-off run ended ``SIGNOFF PASS nacrite: 30 passed; not
  applicable: frozen, antenna, levels, faults``, the record check among
  them (18 of 18 figures within 2% of ``runs/signoff.csv``).

The console lines of these results are in ``runs/release_1.0/clean_clone.txt``.

Earlier, in two parts. Before that run, the same repeat had been made in
two parts: from a clone at commit 1701060 (run 14's views; its flow
differs only in ``flow/eco_changes.txt``) to the routed database in
1 h 41 min, then, with the clone updated to commit e8c6b0d, from the ECO
stage on in 55 min 18 s, with the same verdict and the same databases.

5 Open at the Release
=====================

- DRC on six windows: 63 whole drc runs of the command on run 15 (the
  default sample and 62 seeds) passed with 0 violations and drew 228 of
  the 234 windows (``runs/signoff_15.rst``, section 2). No seed drew
  windows 8, 9, 28, 53, 216 and 233; there the project's ``make
  drc-undrawn`` ran the platform deck, every section, and found markers
  only in rules that the command counts as stock. That is the project's
  check, not the sign-off's.
- The ECO stage's port-path hold at FF reads one reference register for
  both corners (``runs/signoff_15.rst``, section 3).
- The limits of the function stated in the specification and the
  integration notes: the supported hypothesis step of 1/4 pixel (1 pixel
  gives 27.8 fps) and the serial refills of the two views.
