025 Area recovery of the decoder cores and the RS decoder
========================================================

Run 024 put 52,236 cells in the three decoder cores and 47,380 in the RS
decoder, 91% of the 108,793 cells of release 1.1. Both units were reworked
in the RTL, each change justified by the table of run 024 and checked by the
unit testbench and by the top-level testbench on the model's vectors at
CORES = 3 to 6. The whole design now synthesizes to 86,340 cells at
CORES = 3 (``d5961e2``, ``make synth``).

Cell counts below are from whole-design synthesis at release settings. The
same RTL moves by up to about 300 cells between syntheses of neighbouring
commits, so small steps are within that noise.

Decoder cores
-------------

Each change was measured on ``72dfd7e`` with only the core files changed, so
the steps add up. Placed figures are setup slack at SS after detailed
placement, in the frozen outline.

==  ==================================================  ==============  ==============  =============================
#   change                                              CORES = 3       CORES = 6       placed setup (CORES = 3 / 6)
                                                        cells / flops   cells / flops
==  ==================================================  ==============  ==============  =============================
0   release 1.1                                         17,412 / 4,282  17,401 / 4,282
1   minimum tree: the clip joins the sort stage, one    16,690 / 3,773  16,450 / 3,773  sort +28.4 / +22.8 ps (was
    normalization register instead of 16 copies, no                                     +62.4); bank write data
    record register; the message bank is written at                                     +56.1 / +49.3 ps
    window cycle 6
2   the group compare of idx is made once a row for     16,296 / 3,749  16,124 / 3,749  stage A +67.1 / +39.5 ps
    the three lanes
3   sign bits kept in pass order, so stages A and B     15,878 / 3,731  15,692 / 3,731
    no longer reorder them
4   Q and P in 7 bits without saturation (``|Q| <=      14,712 / 3,539  14,503 / 3,539  stage A +41.4 / +7.9 ps
    45`` and ``|P| <= 60`` by the bound of the
    specification)
5   at CORES = 3 no R(k-3) path: no old record, no      10,901 / 2,479  (not built)     stage B a register, +333.6 ps
    stage-S resolution, no stage-B subtraction, no
    sign bits
==  ==================================================  ==============  ==============  =============================

The read-to-write offset of the banks stays 5, so no single-port bank is
read and written in one cycle (RA-5). The core unit testbench runs at
CORES = 3 to 6 with its bank set and message bank checks (27 results, 6 of
them broken inputs that must fail), and its vector generator now refuses a
vector set whose reference Q exceeds 45. The aim of 12,000 cells is met at
CORES = 3 and missed at CORES = 4 to 6 (14,503 at 6), where the R(k-3) path
is needed: it alone holds about 3,600 cells a core.

RS decoder, first attempt: the reviewed chapter
-----------------------------------------------

The RS chapter was written anew first (``doc/units/rs_decoder.rst``) and
broken against the requirements alone (rows RS-1 to RS-5 of the design
review). The RTL followed it in steps, each ending with the unit check
passing:

====  ===============================================================  ======  =====
step  change                                                           cells   flops
====  ===============================================================  ======  =====
--    release 1.1 RTL, synthesized again                               47,037  6,902
1     five-stage inverse for the Forney divider, correction lists in   45,545  6,895
      eight banks with a write enable per entry (RS-3)
2     syndromes at five symbols a cycle behind a 16-symbol queue       45,404  7,118
3     erasure heads ready for the key equation, count of changed      46,424  7,165
      symbols one stage later
4     unit cases and the divider fix below                             46,162  7,177
5     queue as a ring, shared locator multipliers of the two erasure   44,510  7,182
      lists, the first erasure entry written from the mask and count
6     both erasure heads behind one-hot list selects; the take from a  44,534  7,187
      flop (CORES = 6 trial, below)
====  ===============================================================  ======  =====

The unit check passes 22 runs, among them the review's cases: errors whose
syndromes are those of a single error at positions 544 and 545 (RS-2), which
must fail the codeword, and bank collisions of the search and the divider
(RS-3). A copy of the RTL with lane 4 or lane 5 of the last search cycle
unmasked fails ``ends`` and nothing else. L = 463 passes and 462 and 461
fail, so LATENCY_BASE stays 250 (L = 358 at CORES = 3, 466 at 6).

The new case with 30 erasures at positions 514 to 543 showed a fault of the
release 1.1 divider: it restarted at every search start and could leave the
last entries of codeword k undivided when the search of k + 1 began about 27
cycles later. On the 1.1 RTL the unit case ``divider`` trips the assertions
"no clear during division" and "entry divided before its beat", although the
output still matched the model in that run. The divider now finishes the
earlier list first. No top-level vector reaches that case.

The recovery is 2,500 cells, 5%, against an aim of 22,000 cells. The key
equation (31 general multipliers at two cycles a step), the six-lane search
(91 cycles) and 60 live list entries stay, because L at CORES = 6 is bound
by 480: erasures are complete at cycle 301, and the key equation, search and
result must fit before beat 0 at L - 2.

RS decoder, second and third attempts: models and prototypes
------------------------------------------------------------

Two further structures were modelled bit-exactly in Python against the
reference decoder and their changed parts synthesized alone as prototypes.
Neither was built, because neither pays within the latency bound.

- Key equation on Lambda and B only, with the discrepancy as an inner
  product over a syndrome shift register and the erasure insertions one a
  cycle. Error values without Omega (the Horiguchi-Koetter form from the
  final B) hold only without erasures: started from the erasure locator,
  every B is a multiple of it and vanishes at the erasure roots (66% of
  205,296 erasure roots in the model). Forming Omega after the steps
  instead matched the reference on 24,000 random cases (0 to 15 errors, 0
  to 30 erasures, failures and overflows), but the count of changed symbols
  then comes after beat 0 unless LATENCY_BASE rises to 276 or more (limit
  264). The prototype saves about 1,000 cells in the key equation against
  +300 to +700 in the search and lists.
- Search of five positions a cycle (109 cycles). The prototype search is
  1,499 cells smaller (9,543 to 8,044 alone), but LATENCY_BASE becomes 265
  unless one cycle is found elsewhere, and L = 480 at CORES = 6 then sits on
  the bound. The shared Forney numerators would be overwritten by the next
  codeword before the divider reads them (margin -8 cycles), and one set per
  list costs about 500 to 800 cells. Net about 900 to 1,200 cells.

The aim of 22,000 cells is therefore missed after three attempts, with
44,534 cells as the best figure. Its cause is the latency bound at
CORES = 6 against the planned multiplier and lane counts, which the plan's
estimate of 22,000 did not carry (31 general multipliers at 169 cells, six
lanes of 61 terms at about 19 to 30 cells a constant multiplier, and 1,200
list flops).

Placement
---------

The release flow on the new RTL at CORES = 3 in the frozen outline (build of
``285874d`` with the RS RTL of step 5) placed with setup +15.7 ps worst at SS
(func), on the key equation's erasure select into the search load, and the
ECO stage ended at setup +15.1 ps at SS and hold +9.7 ps at FF on extracted
parasitics, with no router violation. The unit's placed setup is within 5%
of the period.

Not run here: the sign-off command's layout groups, which the release run
covers.
