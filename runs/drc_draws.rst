DRC draws on route-5
====================

Sign-off's ``drc`` check runs the kit's deck on a random draw of 10 um
windows of the die (60 of its 300 on route-5), and ``--seed`` draws
others. Besides the default draw of the whole route-5 run
(``runs/lanes2_signoff.rst``), further draws ran on the same final GDS
(``build/ssba/final/ssba.gds``, sha256 791fac3e...), each as::

   signoff run signoff/ssba.toml --only drc --seed N -j 4 --out /var/cache/s2-drc-seedN

with its own output folder.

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

Every draw found 0 violations outside the rules that stock blocks break too.

Coverage over the draws, from ``scripts/drc_windows.py --die 195.426 140.4
--grid 20 15`` on the draws' ``drc`` folders: each clip is placed in the
window on which most of its layers, cut to about one window, centre.
Together the eight draws above covered at least 187 of the 300 windows;
one clip of seed 8 had no layer cut to about one window, so the script
could not place it, and the other 112 or 113 windows are unchecked. The grid of 20 by 15 windows is inferred from the count of 300
that sign-off reports and the die's size; sign-off does not print it.

The SRAMs are black boxes in every draw, taken as their LEF pins, so
windows over the SRAM row check the wiring and cells around them only.
