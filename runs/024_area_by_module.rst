024 Cells by submodule of the RS decoder and the decoder cores
===============================================================

The release synthesis keeps only the units apart, so its report gives 47,380
cells for the RS decoder and 52,236 for the three decoder cores and says
nothing about where inside them the cells go. We synthesized the design a
second time with the submodules of both units kept apart and broke each unit
down by submodule. The multipliers, comparators and wide multiplexers that
explain the large parts were counted from the RTL.

What was run
------------

Both syntheses ran on ``72dfd7e`` at release settings (CORES = 3, func
constraints, two threads), from an export of that commit with the files of
this change added:

- ``tools/synth.tcl`` keeps the modules named in ``KEEP_SUBMODULES`` apart as
  well when that variable is set. Its report by module (``cell_usage.txt``)
  is written in both cases and already gives every module's own cells.
- ``tools/units.mk``, included by the Makefile, with the targets
  ``synth-units`` and ``synth-units-bad``.
- ``scripts/area_by_module/area_by_module.py``, which reads the report and
  prints the table below.

.. code-block:: none

   make BUILD=<build folder> THREADS=2 synth-units
   make BUILD=<build folder> synth-units-bad

``synth-units`` runs the release synthesis first where its stamp is out of
date, then the synthesis by module into ``$(BUILD)/synth_units``, and takes
about one minute. Every module of ``rtl/rs_*.v`` and ``rtl/ldpc_*.v`` is kept
apart except the two GF multipliers (below).

The release path is unchanged. The netlist of ``make synth`` with the new
``tools/synth.tcl`` has the same SHA-256 as the one of ``72dfd7e`` without
it, and so has its report by module:

.. code-block:: none

   bde6dd09cc64cab585175f0024775e65c8cfc01cdcba89516023d9be27a6ca9b  seedsnipe_fec.v (72dfd7e)
   bde6dd09cc64cab585175f0024775e65c8cfc01cdcba89516023d9be27a6ca9b  seedsnipe_fec.v (with KEEP_SUBMODULES support)

Cost of the kept submodules
---------------------------

===============================  ========  ===============  ===============
design                           release   submodules kept  difference
===============================  ========  ===============  ===============
whole design, cells and macros   108,793   110,807          +2,014 (+1.85%)
RS decoder, standard cells       47,378    47,328           -50
decoder cores, standard cells    52,215    54,261           +2,046 (+3.9%)
flops, whole design              22,380    22,380           0
===============================  ========  ===============  ===============

The cores carry all of the cost. In a trial with only ``ldpc_control``,
``ldpc_lane`` and ``ldpc_min_tree`` kept, the cores came to 54,123 cells
(+1,908), so the borders of the lanes and the min trees cost most of it and
the rotators add about 140 more. The rows of the
cores are therefore about 4% high against the release, and those of the RS
decoder are within 0.1%.

A first trial kept every ``rs_*`` module, the GF multipliers too. It gave
113,426 cells (+4,633, +4.26%), of which +2,496 in the RS decoder, because
each of the 594 constant multipliers with logic became a block of its own and
the XOR trees of the syndrome and search sums were no longer shared. That is
why ``tools/units.mk`` leaves the two multiplier modules inside their
parents. The trial still gives the size of one multiplier:

==============================================  =========  ======  ==============
multiplier (every ``rs_*`` module kept)         instances  cells   cells each
==============================================  =========  ======  ==============
general, in the key equation                    33         6,018   182
general, in the correction list                 1          187     187
constant, in the Chien search                   354        6,747   19.1
constant, in the syndromes                      232        4,498   19.4
constant, in the key equation and erasure list  8          36      4.5
==============================================  =========  ======  ==============

RS decoder
----------

Rows hold the module's own cells, without its submodules, and add up to the
total. ``rs_chunk_walker`` is the column walker and the marker walker.

.. code-block:: none

   unit               submodule                                instances    cells   flops macros   area_um2
   rs_decoder         rs_key_equation                                  1    13030    1384      0     1756.0
   rs_decoder         rs_chien                                         1    10803     971      0     1598.7
   rs_decoder         rs_correction_list                               1     7421    1776      0     1246.6
   rs_decoder         rs_syndrome                                      1     6136     384      0      870.6
   rs_decoder         rs_erasure_list                                  1     2171    1129      0      482.2
   rs_decoder         rs_key_equation/rs_gf_inverse                    1     1499      93      0      158.1
   rs_decoder         rs_correction_list/rs_gf_inverse                 1     1478      93      0      158.2
   rs_decoder         rs_readout                                       1     1171     294      0      172.6
   rs_decoder         rs_chunk_walker                                  2      870     146      0      105.5
   rs_decoder         rs_framer                                        1      604     105      0       79.4
   rs_decoder         rs_erasure_list/rs_chunk_assembler               1      471      64      0       65.0
   rs_decoder         rs_syndrome/rs_chunk_assembler                   1      470      64      0       64.8
   rs_decoder         rs_buffer_writer/rs_chunk_assembler              1      360      48      0       49.9
   rs_decoder         (own logic)                                      1      276     120      2       46.0
   rs_decoder         rs_readout/rs_queue                              2      272     119      0       53.5
   rs_decoder         rs_buffer_writer                                 1      173      73      0       27.2
   rs_decoder         rs_queue                                         1       86      31      0       15.1
   rs_decoder         rs_framer/rs_queue                               1       37       8      0        4.7
   rs_decoder         total                                            1    47328    6902      2     6954.1

===================================  ======  =====  =======  ===========  ========
part, with its submodules            cells   share  general  constant     inverses
                                                    GF mult  GF mult,
                                                             RTL / logic
===================================  ======  =====  =======  ===========  ========
key equation                         14,529  30.7%  33       39 / 7       1
Chien search                         10,803  22.8%  0        427 / 354    0
correction list                      8,899   18.8%  1        0            1
syndromes                            6,606   14.0%  0        270 / 232    0
erasure list                         2,642   5.6%   0        2 / 1        0
readout with its queues              1,443   3.0%   0        0            0
walkers, framer, writer, queue, own  2,406   5.1%   0        0            0
===================================  ======  =====  =======  ===========  ========

A constant multiplier has logic when its input is not constant and its
exponent is not a multiple of 1023. The others are the identity or fold to a
constant, and the counts in the report agree with that.

- Key equation. 33 general multipliers, about 6,000 cells at 182 each, are
  about 46% of its own cells. 31 of them work on the polynomials, each with a
  3-way select of 10 bits on one operand and a select of up to 6 ways on the
  other, all AND-OR. The four polynomials (Lambda 310 bits, B, P and Q 300
  each) are 1,210 of its 1,384 flops, and each has a load select in front.
  Three one-hot 30-way selects of 10 bits pick coefficients for the
  discrepancy. Its comparators are small: about 25 of 4 to 10 bits for the
  state, the step, the erasure count and the degree test. The inverse is a table of 1,024
  entries split into eight 128-entry lookups and an 8-way select.
- Chien search. 354 constant multipliers with logic (59 steps and 295 lane
  offsets, 6,747 cells when kept apart) and the XOR sums of six lanes, 61
  terms of 10 bits each. The term registers are 610 of its 971 flops, each
  with a 3-way select (load, step, hold). Comparators: 6 equalities of 10 bits
  (even and odd sums) and 6 zero tests of 10 bits, plus a few on the 7-bit
  cycle count.
- Correction list. Mostly storage and selects: two lists of 30 positions and
  values and 30 shared numerators are 1,500 of its 1,776 flops. The readout
  compares 30 positions of 7 bits with the beat and 30 indices of 5 bits with
  the count, and the gather compares 240 lane numbers of 3 bits (8 lanes by
  30 entries) and ORs 30 values of 10 bits into each lane. Three 2-way list
  selects of 300 bits, two 30-way selects of 10 bits for the divider, and the
  scatter (36 compares of 3 bits, a 6-way select of 30 bits for each of 6
  columns) make up most of the rest, with one general multiplier and the
  second inverse. The fill position uses a division and a remainder by 6 of a
  5-bit count.
- Syndromes. 232 constant multipliers with logic (of 240 weights and 30
  carries), 4,498 cells when kept apart, and 30 XOR sums of 9 terms of 10
  bits. 300 syndrome flops with a 2-way select each. Only two comparators, of
  9 bits.
- Erasure list. Two lists of 30 entries of 18 bits (1,080 flops) written
  through a 5-bit decoder and read through 30-way selects of 18 bits.

Decoder cores
-------------

.. code-block:: none

   unit               submodule                                instances    cells   flops macros   area_um2
   ldpc_core          ldpc_lane                                        9    28505    7974      0     4524.9
   ldpc_core          ldpc_min_tree                                    3    13565    2739      0     1804.6
   ldpc_core          ldpc_lane/ldpc_rotator                          18     7023       0      0      835.9
   ldpc_core          (own logic)                                      3     3256    1464     21      563.9
   ldpc_core          ldpc_control                                     3     1912     669      0      306.2
   ldpc_core          total                                            3    54261   12846     21     8035.5

======================  ======  =====  ========  ===========  ==================================
part (three cores)      cells   share  per core  comparators  wide multiplexers and arithmetic
======================  ======  =====  ========  ===========  ==================================
lanes with rotators     35,528  65.5%  11,843    576          per lane: 2-way selects of 176
                                                              bits (bank, LLR bypass), a
                                                              4-level rotator of 176 bits and
                                                              one of 16, 32 adders of 8 and 9
                                                              bits, 16 saturations
min trees               13,565  25.0%  4,522     288 + 144    96 inline 4 by 4 bit
                                                 clips        multipliers (normalization)
core own logic          3,256   6.0%   1,085     2            record registers, 480 flops a core
control                 1,912   3.5%   637       small        --
======================  ======  =====  ========  ===========  ==================================

- Lanes. 886 flops a lane: four 176-bit stage registers (read, added,
  rotated, updated) and 182 more for the message magnitudes and signs, the
  decisions and the lane controls. The
  rotators are 780 cells a lane for 704 plus 64 select bits, about one cell a
  bit. The rest of the lane is the two 2-way selects of 176 bits, 16 adders
  of 8 bits with a conditional negation in stage A, 16 subtractions of 9 bits
  with saturation to 8 bits in stage B, and 64 comparators: 16 index compares
  of 6 bits for R(k-1), 16 for R(k-3), 16 tests of 5 bits for the LLR clamp
  and 16 zero tests of 7 bits in the saturation.
- Min trees. 913 flops a core (57 a row). Each of the 16 rows clips three
  values to 4 bits, sorts them with three compares of 4 bits, merges them into
  the running minimum with three more, and scales both minima with an inline
  multiplication of 4 by 4 bits (``value * (8 - norm)``). That is 32
  multipliers, 96 compares and 48 clips a core.
- Own logic of the core. The two record registers of R(k-1) and R(k-3), 240
  bits each with load enables, and the clock gate countdown. The 21 macros
  are here, since the bank wrappers are not kept apart.

How the counts were made
------------------------

- GF multipliers: instances of ``rs_gf_multiplier`` and
  ``rs_gf_constant_multiplier`` in each module, times the loop bounds of their
  generate blocks, and the exponent of each constant one worked out to find
  the identities. The counts with logic equal the instances that the
  synthesis with every module kept reports. The RS decoder holds 34 general
  and 738 constant multipliers, 594 of them with logic. The inverse builds
  its tables with a multiply function at elaboration, which gives no logic.
- Inline multiplications: every ``*``, ``/`` and ``%`` on signals. Besides
  the 96 of the min trees there are only constant ones: three times the beat
  in each chunk walker, five times the beat in the readout (written as
  shifts) and the division and remainder by 6 in the correction list.
- Comparators: ``==``, ``!=``, ``<``, ``<=``, ``>`` and ``>=`` on signals,
  read from the code, once for every loop or generate iteration that builds
  one. Assertions and elaboration functions are left out.
- Wide multiplexers: selects of 80 bits or more in one place, and selects
  of 10 bits or more with 6 or more inputs, from ``?:``, indexed
  part-selects and AND-OR loops. Narrower selects are named where a module
  holds many of them.

Rejected input
--------------

``make synth-units-bad`` passed. Both bad reports were refused with their own
message:

.. code-block:: none

   area by module: FAIL: tests/cases/area_by_module_bad/cell_usage.txt:7: line does not parse: 3   XOR2x2_ASAP7_75t_R
   area by module: FAIL: cannot read tests/cases/area_by_module_bad/missing.txt: No such file or directory
   area by module: both bad reports refused

Not checked
-----------

- The table is of synthesized cells before scan, placement and repair. The
  split of the placed cells was not measured.
- The cores' rows are about 4% above the release (see above), and the share
  of that cost by submodule is unknown.
- The cells of the 96 inline multipliers of the min trees, the comparators and
  the selects were not measured apart. The figures given for them are counts
  from the code, not cells.
- The comparator counts of the small modules (control, framer, walkers,
  readout) are approximate. None of them is a large part.
- CORES = 4 to 6 were not synthesized by module.

The table again on release 1.2
------------------------------

``make synth-units`` on ``e21608c``, the RTL of release 1.2 after runs 025
and 026, with the same settings. The largest parts, own cells and flops of
each module, against the table above:

==========  ==============================  ===============  ===============
unit        submodule                       72dfd7e          e21608c
                                            cells / flops    cells / flops
==========  ==============================  ===============  ===============
rs_decoder  rs_key_equation                 13,030 / 1,384   12,589 / 1,355
rs_decoder  rs_chien                        10,803 / 971     10,428 / 973
rs_decoder  rs_correction_list              7,421 / 1,776    6,769 / 1,794
rs_decoder  its inverse                     1,478 / 93       824 / 80
rs_decoder  rs_syndrome                     6,136 / 384      4,623 / 612
rs_decoder  rs_erasure_list                 2,171 / 1,129    2,761 / 1,207
rs_decoder  total                           47,328 / 6,902   44,276 / 7,186
ldpc_core   ldpc_lane (9)                   28,505 / 7,974   14,241 / 4,824
ldpc_core   ldpc_min_tree (3)               13,565 / 2,739   11,037 / 1,260
ldpc_core   ldpc_rotator (18)               7,023 / 0        4,716 / 0
ldpc_core   own logic (3)                   3,256 / 1,464    1,882 / 744
ldpc_core   ldpc_control (3)                1,912 / 669      1,765 / 609
ldpc_core   total (3)                       54,261 / 12,846  33,641 / 7,437
==========  ==============================  ===============  ===============

The release synthesis of ``e21608c`` gives 85,666 cells for the whole design,
44,038 for the RS decoder and 32,484 for the three cores; kept submodules
add 1,442 cells (1.7%). The multipliers of the RS decoder are unchanged in
kind: the key equation keeps its 31 general multipliers and the search its
six lanes. The syndromes hold 145 constant multipliers with logic instead of
232, and the Forney divider's inverse is a five-stage chain of general
multipliers and fixed power maps instead of a table.
