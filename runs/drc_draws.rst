DRC draws on the 1.1 layout
===========================

The sign-off's drc check runs the deck on 94 of the die's 468 windows, and ``--seed`` draws another
set. Fourteen draws were run on the 1.1 layout (build/eco/flow/final.gds and final.def, the
configuration's default), four or six at a time beside other runs, each with two threads:

.. code-block:: text

   signoff run signoff/marostica_fmc.toml --only drc --seed N -j 2 -v --out build/drc_seedN

The GDS had the sha256 ed89c9425a87db38abb478652f55f272f6ded21341cfebb6d186a962ded371d4 before and
after every draw, and each report.json lists the same checksum among its inputs (final.def
83cb6fc73671b68b6509f549258b53e8c3a2c051113ddeac60bf9102612e09f8). Every draw passed, 3 of 3 items,
with no marker of a judged rule.

Draws
-----

"Squares" are the 10 um squares that ``make drc-windows`` (CHECK_DEF=build/eco/flow/final.def) names
for a run, and its union over the runs up to that row. "Windows" are the sign-off's own windows, read
from the window files of each run folder as described below.

.. list-table::
   :header-rows: 1

   * - seed
     - GDS sha256
     - result
     - stock markers
     - squares
     - squares, union
     - windows, new
     - windows, union
   * - 0
     - ed89c9425a87...
     - drc 3 of 3
     - 39,912
     - 86
     - 86
     - 94
     - 94
   * - 1
     - ed89c9425a87...
     - drc 3 of 3
     - 40,693
     - 88
     - 130
     - 49
     - 143
   * - 2
     - ed89c9425a87...
     - drc 3 of 3
     - 39,547
     - 85
     - 158
     - 35
     - 178
   * - 3
     - ed89c9425a87...
     - drc 3 of 3
     - 38,774
     - 84
     - 176
     - 29
     - 207
   * - 4
     - ed89c9425a87...
     - drc 3 of 3
     - 39,413
     - 87
     - 190
     - 20
     - 227
   * - 5
     - ed89c9425a87...
     - drc 3 of 3
     - 41,091
     - 84
     - 198
     - 12
     - 239
   * - 6
     - ed89c9425a87...
     - drc 3 of 3
     - 39,809
     - 89
     - 206
     - 12
     - 251
   * - 7
     - ed89c9425a87...
     - drc 3 of 3
     - 38,690
     - 83
     - 217
     - 15
     - 266
   * - 8
     - ed89c9425a87...
     - drc 3 of 3
     - 38,657
     - 85
     - 225
     - 10
     - 276
   * - 9
     - ed89c9425a87...
     - drc 3 of 3
     - 41,114
     - 86
     - 236
     - 12
     - 288
   * - 10
     - ed89c9425a87...
     - drc 3 of 3
     - 40,009
     - 86
     - 241
     - 6
     - 294
   * - 11
     - ed89c9425a87...
     - drc 3 of 3
     - 42,031
     - 88
     - 244
     - 6
     - 300
   * - 12
     - ed89c9425a87...
     - drc 3 of 3
     - 40,507
     - 84
     - 250
     - 7
     - 307
   * - 13
     - ed89c9425a87...
     - drc 3 of 3
     - 38,944
     - 84
     - 253
     - 5
     - 312

The stock markers fall in 14 stock rules (13 for seeds 4 and 13, which have no LIG.SDT.S.8 or
GATE.S.1 marker), and V5.M6.AUX.2, V4.M5.AUX.2, V2.M3.AUX.2, LIG.S.4-5 and M1.S.2 hold over 90% of
them. Seed 0 gives the counts of the 1.0 run in the closure record (Closure of the 1.5:1 layout,
section DRC) for each rule listed there and 225 markers in the others, except M4.S.5 with 2,087
markers against 2,089. Seeds 0 to 2 name 86, 88 and 85 squares, 158 together, as they did on 1.0. Seed 1
has 40,693 stock markers here against 39,555 there. The 1.0 run folders no longer exist, so that
difference was not traced.

Two further draws (seeds 14 and 15) were stopped after eight minutes, when other runs raised the load
to 19, and are not counted.

Windows
-------

The sign-off cuts the die into 26 columns of 9.836 um and 18 rows of 9.472 um. Each window file holds
the shapes of one such cell and about 0.6 um around it, with rails, straps and the nearest tap whole.
Window 0 of seed 0, for example, holds cut shapes from x = 137.10 to 148.16 um and y = 94.10 to
104.77 um, which is cell (14, 10) at 137.71 to 147.54 by 94.72 to 104.19 um. Each window file was
mapped to the cell that holds most of its small shapes, and every draw gave 94 different cells.

``make drc-windows`` counts 10 um squares from the die's origin instead. Two windows of a draw can then
fall into one square (83 to 89 squares for 94 windows), and its top row (170 to 180 um) lies wholly
outside the die, so its 26 squares are always listed as never checked. Its union (253) is therefore
lower than the number of windows checked (312).

The draw is repeatable. Seed 0, run twice on this layout, drew the same windows in the same order with
equal contents, and seeds 0 to 2 drew the same windows on 1.0 as far as the counts above show. Within
a draw the windows come out roughly in falling order of their signal wire, and a window's chance to be
drawn grows with it:

.. list-table::
   :header-rows: 1

   * - signal wire in the window
     - windows
     - reached
     - chance per draw
   * - under 300 um
     - 114
     - 33
     - 2.3%
   * - 300 to 1,000 um
     - 152
     - 82
     - 6.3%
   * - 1,000 to 2,000 um
     - 112
     - 107
     - 29%
   * - 2,000 to 3,000 um
     - 50
     - 50
     - 45%
   * - over 3,000 um
     - 40
     - 40
     - 67%

The wire was summed from the routed nets of final.def, and the chance is the share of the 14 draws
that reached the windows of each band. No window is out of reach: 7 of the 17 windows with under
50 um of wire were drawn. The union grew by 49, 35 and 29 windows with the second to fourth draws, but
only by 5 to 7 with each of the last four.

After 14 draws, 312 of the 468 windows have been checked and 156 never. Of these, 93 lie mostly over
macros (the eight data-array SRAMs along the south edge, the FIFO register files west and east, the
Ethernet fill RAM and the tag RAMs in the north), 28 on the die's edge rows and columns, and 35 in the
core, beside macros or in the west and east bands, each with under 1,300 um of wire. The map gives the number
of draws that checked each window (9 for nine or more), with ``.`` for never and ``M`` for never over a
macro. Row 17 is at the top and column 0 on the left.

.. code-block:: text

   17 .......21..1141..1MM2221..
   16 111.M..11.1M361111MM129M..
   15 12143813682M95M292M16241.4
   14 11M284366913751171M1724298
   13 1.133639998988966212345256
   12 .3244549946998999454636237
   11 1.7133799999999998645722..
   10 23664699879699999998977.1.
    9 .1959874699689698628.94.12
    8 111M29M11267MM162311M1.MM2
    7 57.12111MM.1MMM22MMMM..MM.
    6 48.11.1MMM2.MMM.2MMMM1.2M1
    5 64.M111MMM12MM1221MMM3.M11
    4 ..1M.22MMM..MMM12MM1M21MM.
    3 2..M212MMM42M21371M1M1.11.
    2 ...M1431MM83MMM882MM13.MM.
    1 2.1M463MM196MMM332M125411.
    0 .1.12242M142M1M221MM111M1.

Most of the windows left have a chance of 2 to 6% a draw. At those rates, about 100 more draws
would leave some eight windows unchecked, and about 200 would be needed before less than one is
expected to remain. A draw took 43 to 57 minutes at two threads here. Not every window of the die has
been checked, and this stays open.
