DRC draws
=========

Sign-off's ``drc`` check runs the kit's deck on a draw of 10 um windows of
the die (60 of its 300), and ``--seed`` draws others. Every draw below
found no violation outside the rules that stock blocks break too.

Draws on the released GDS
-------------------------

Besides the default draw of the release run (release-1,
``runs/release_signoff.rst``), 25 further draws ran on its final GDS
(``build/ssba/final/ssba.gds``, sha256 0a64fc880a08aab3...), each as::

   signoff run signoff/ssba.toml --only drc --seed N -j 4 --out /var/cache/rel1-drc-seedN

from a checkout of commit d040581 whose ``build/`` linked to release-1's
build folder, with seeds 9 to 33. Each took 15 to 22 minutes with three or
four draws side by side.

=======  =======  =======  =============================================
seed     verdict  new      markers in stock rules, not judged
                  windows
=======  =======  =======  =============================================
default  PASS     60       28,531 in 14 rules
9        PASS     40       28,403 in 14 rules
10       PASS     28       26,626 in 14 rules
11       PASS     25       29,959 in 13 rules
12       PASS     16       29,190 in 14 rules
13       PASS     12       29,490 in 14 rules
14       PASS     11       27,207 in 12 rules
15       PASS     7        28,952 in 14 rules
16       PASS     5        29,623 in 14 rules
17       PASS     3        27,381 in 14 rules
18       PASS     4        27,664 in 12 rules
19       PASS     3        27,967 in 13 rules
20       PASS     2        27,813 in 14 rules
21       PASS     3        28,897 in 15 rules
22       PASS     0        27,689 in 13 rules
23       PASS     3        28,209 in 13 rules
24       PASS     2        26,680 in 15 rules
25       PASS     0        27,211 in 15 rules
26       PASS     1        26,694 in 14 rules
27       PASS     2        29,066 in 12 rules
28       PASS     0        28,905 in 14 rules
29       PASS     1        27,996 in 14 rules
30       PASS     1        28,438 in 14 rules
31       PASS     0        27,300 in 14 rules
32       PASS     0        29,228 in 13 rules
33       PASS     0        27,111 in 14 rules
=======  =======  =======  =============================================

"New windows" counts the windows that no earlier row of the table had
drawn, from ``scripts/drc_windows.py --list --die 195.426 140.4 --grid 20
15`` on the draws' ``drc`` folders, in the table's order. Together the 26
draws covered 229 of the 300 windows. One clip of seed 12 could not be
placed, so the count is a lower bound. These 71 windows were never drawn,
named by column and row from the die's lower left corner, both from 0 (a
window is 9.771 x 9.360 um):

   c0r0 c5r0 c0r10 c1r10 c4r10 c7r10 c8r10 c14r10 c17r10 c18r10 c19r10
   c0r11 c4r11 c6r11 c7r11 c8r11 c9r11 c10r11 c11r11 c12r11 c13r11
   c15r11 c16r11 c17r11 c18r11 c19r11 c0r12 c1r12 c4r12 c5r12 c6r12
   c8r12 c9r12 c10r12 c11r12 c12r12 c13r12 c14r12 c15r12 c16r12 c17r12
   c18r12 c19r12 c0r13 c1r13 c3r13 c4r13 c8r13 c9r13 c11r13 c12r13
   c13r13 c14r13 c15r13 c17r13 c19r13 c1r14 c2r14 c3r14 c4r14 c5r14
   c8r14 c10r14 c11r14 c12r14 c13r14 c15r14 c16r14 c17r14 c18r14 c19r14

We stopped drawing after seed 33, because the draw is not uniform and
further seeds no longer reached new windows. The last twelve draws added
10 windows between them, and the last three none. Of the 1,560 clips, 56
lie over the SRAM row (rows 10 to 14, a third of the die's windows), and
each of the other rows got 92 to 178. So 69 of the unchecked windows lie
over the SRAMs, and two (c0r0 and c5r0) on the south edge. The SRAMs are
black boxes in every draw, taken as their LEF pins, so windows over the
SRAM row check the power grid, the pins and the cells around the SRAMs
only. The draws' coverage is a report of our own, with no limit; sign-off
judged each draw, and none failed.

Placing a clip
--------------

Each clip is placed in the window on which most of its layers, cut to
about one window, centre. Over the SRAM row no layer is cut to one window,
and the clip goes to the window that most of its shapes touch, if that
window leads the next by half again. On 120 clips of seeds 9 and 12 the two
rules agreed on 115, and the second gave no answer on the other five. The
grid of 20 by 15 windows is inferred from the count of 300 that sign-off
reports and the die's size; sign-off does not print it.

Draws on route-5
----------------

Before the release, eight draws ran on route-5's GDS (sha256 791fac3e...,
written from the same layout; the checksums differ because a GDS header
holds the time it was written):

=======  =======  ========  =============================================
seed     verdict  windows   markers in stock rules, not judged
=======  =======  ========  =============================================
default  PASS     60        28,531 in 14 rules (whole run)
2        PASS     60        30,555 in 14 rules
3        PASS     60        27,812 in 12 rules
4        PASS     60        27,632 in 15 rules
5        PASS     60        28,417 in 14 rules
6        PASS     60        28,484 in 13 rules
7        PASS     60        28,410 in 14 rules
8        PASS     60        26,050 in 14 rules
=======  =======  ========  =============================================

The draws on route-5 were counted with the first placing rule alone:
together they covered at least 187 of the 300 windows, and one clip of
seed 8 could not be placed. They are not counted for the released GDS.
