M4 tip spacing at the SRAM pins (drc_m4)
========================================

Sign-off's ``drc`` check failed on the second sign-off run with 410 markers of M4.S.2 (tip-to-tip
spacing of M4 on one track, at least 40 nm). We ran it again on a copy of that layout with
``signoff run signoff/eacc.toml --only drc --out build/so_drc -j 4``. It drew the same 74 of the
die's 368 windows of 10 um, and its ``drc/violations.txt`` is identical to that of the second
sign-off run, so the draw without ``--seed`` is fixed::

   fail rule/M4.S.2: 410 of 'Min. horizontal spacing between M4 : 40nm' at (130.30, 145.12) in eacc,
        (130.28, 145.12) in eacc, (130.30, 145.55) in eacc and 407 more; stock blocks have none
   note: the deck ran on 74 of the die's 368 windows; --seed draws others

Where the markers are
---------------------

Every marker is one edge of a pair at 24 nm and 48 nm east of an SRAM's west edge, inside the SRAM's
outline and not in the channel west of it. The pairs are found at every SRAM column. Lane column 3 only
leads the list because more of the drawn windows cross its pin edge.

.. list-table::
   :header-rows: 1

   * - SRAM column
     - West edge x (um)
     - Marker edges at x (um)
     - Markers (so_drc)
   * - histogram
     - 35.888
     - 35.912 and 35.936
     - 46
   * - lane 0
     - 59.168
     - 59.192 and 59.216
     - 12
   * - lane 1
     - 82.880
     - 82.904 and 82.928
     - 64
   * - lane 2
     - 106.544
     - 106.568 and 106.592
     - 62
   * - lane 3
     - 130.256
     - 130.280 and 130.304
     - 226

Cause
-----

In the window that sign-off cut around (130.3, 145.1) um, the markers lie between the SRAM's signal pin
(130.256 to 130.280 um) and the VDD bar on the same M4 track (from 130.304 um). Our GDS carries each
SRAM as the pin shapes of its LEF, supplies included (``flow/gds.py``), and sign-off checks them as metal. In the kit's abstract of ``fakeregfile_128x64`` every
signal pin is a 24 by 24 nm M4 square at x = 0 to 24 nm, and the VDD and VSS bars start at x = 48 nm.
Pins are 144 nm apart and the bars are 96 nm wide every 384 nm, so 52 of the 210 signal pins share a
track with a bar and face it at 24 nm (for example ``rdata_out[0]`` at y = 48 to 72 nm and the VSS bar
from y = 0 to 96 nm). That is 1,404 pairs in the 27 SRAMs, each the same wherever the SRAM is placed.

Nothing in our layout sets this gap, and the columns do not differ:

- All five columns sit 32 nm past a multiple of 48 nm and at the same heights, so every SRAM has the same
  offset to the M4 and M5 tracks.
- The router reaches all 5,670 SRAM pins the same way: an M4 segment from the west to the pin's centre
  (12 nm inside the edge), which its half-width extension carries to the pin's east end at 24 nm.
- Cells hold no M4, so the hold cells in the pin-side channel play no part, and the macro grid's M5 straps
  and their vias on the bars lie further east.

Test with shorter pin wires
---------------------------

To see whether sign-off judges the gap itself or only our metal next to the SRAM's metal, we shortened
every pin wire in a copy of ``final.def`` so that it ends 8 nm inside the pin, 40 nm from the bar
(5,666 of the 5,670 wires, the other four start inside the pin), streamed it with ``flow/gds.py`` and ran
``--only drc --out build/so_drc_exp -j 3`` on it with a copy of the configuration.

The GDS held to the database (``gds/wires`` and ``gds/cells`` passed), and the deck gave the same 410
markers at the same places. Sign-off therefore judges the SRAM's pin against its own bar, whatever our
wire does.

Fix
---

None in the layout. The SRAM's own pin and bar are 24 nm apart on one track, so no placement, track
setup, pin access or cell in the channel can change the marker. A cure must come from the SRAM view
(bars that start 40 nm past the pins), or from sign-off leaving out spacing between two shapes of the
same black-box macro. Sign-off takes waivers on sky130 only. The floorplan, routing and ECO scripts are
unchanged, and nothing was rebuilt.

Whole-layout check
------------------

Sign-off checks 74 of 368 windows on each run, and its report and notes give only that number, not
which windows were drawn. A draw took 33 minutes at ``-j 4``. Random draws of a fifth would need about
30 runs before every window had even odds of having been checked, and no run could show it, so the
command cannot be made to check the whole layout. ``make drc-full``
(``scripts/drc_full.py``) runs the flow's own deck, read from the platform, on the whole GDS with the
SRAMs' pin shapes taken as metal, and fails on any marker of a rule outside the 13 that sign-off
notes as broken by stock blocks too. Its cases (``make selftest-drc-full``) fail on a 24 nm tip gap
between two wires and between a wire and an abstract's pin, and pass a clean layout.

On the layout of the second sign-off run (``scripts/drc_full.py`` with the arguments of ``make
drc-full`` at ``THREADS=4`` and ``--out build/drc_full_before``, deep mode) the check had not finished after
65 minutes, when this record was written. It had got through the well, fin, gate and active rules, and
most of that time went into the space checks of FIN and GATE and the latch-up rule. A first try in flat
tiles of 40 um was stopped after 26 minutes at the GATE rules, which it had reached more slowly. The
1,404 pin and bar pairs lie inside the SRAM cell, so deep mode should report them once for that cell
(104 marker edges), and we expect the check to fail on M4.S.2 as sign-off does. The script in tiles of
20 um on the GDS of one window that sign-off had cut (at lane column 3, 17 minutes on one thread) gave
exactly sign-off's markers for that window, 32 of them M4.S.2.

.. list-table::
   :header-rows: 1

   * - Run
     - Windows checked
     - M4.S.2 markers
     - Other judged markers
   * - ``--only drc``, ``build/so_drc``, layout of the second sign-off run
     - 74 of 368
     - 410
     - 0
   * - ``--only drc``, ``build/so_drc_exp``, pin wires ending 8 nm inside the pins
     - 74 of 368
     - 410
     - 0
   * - ``make drc-full``, ``build/drc_full_before``, layout of the second sign-off run
     - 368 of 368 (not finished)
     - not finished
     - not finished

Not done: a fix, since none exists in the layout, and sign-off on the windows that its draw leaves out.
