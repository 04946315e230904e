..
   ============================================================================
   model.rst  Reference model of the matcher and dematcher
   ============================================================================

=============================
Chubut-DM Reference Model
=============================

1 Design
========

The reference model is the package ``dm_model_pkg`` in ``model/dm_model_pkg.sv``.
It computes what the matcher and the dematcher deliver for one composition,
from a table that it builds with the table rule of the specification,
Section 3.2. Every function is automatic and the package holds no state, so a
testbench keeps one table per composition in a variable of type
``dm_table_t`` and passes it to each call. The package uses no DPI and no file
I/O, and it compiles in Verilator 5 (``--binary --timing``) and in Icarus
Verilog 13 (``-g2012``).

The table type is a packed array of 1,024 rows of 64 bits. Icarus Verilog
accepts no unpacked array as a function argument, and its class properties
do not hold an indexed array reliably, so a packed vector is the only form
that both simulators pass to and from functions. The larger functions carry
Verilator's ``no_inline_task`` pragma, which keeps the generated C++ small.

2 Table
=======

``build_table`` visits the states in order of increasing r0 + r1 + r2 + r3,
keeps the exact 64-bit count of every state beside the rows, and writes C1,
C2 and C3 of each state as the specification, Section 3.2, defines them.
Every row at address 0 and at the number of states or above is zero, so a
table always has all 1,024 rows defined. ``truncate_count`` gives the
{shift, mantissa} field of T(x), ``count_value`` its exact value m << s, and
``hardware_value`` the engine value V = min(m << s, 2^32 - 1).

The count of a state also follows from the rows alone, because it is
T(C3 + N(child 3)) and the chain of level-3 children ends at r3 = 0, where the
count is C3, or 1 for the final state. ``sequence_count`` and ``root_count``
work this way, so a corrupted C3 also shows in the root count.

The saturation of V never acts on the rows of a usable composition. The
largest count of any composition with at most 1,024 states is 2,793,510,720,
for (7, 6, 5, 2) and its permutations, which is below 2^32. A balanced
composition such as (5, 5, 5, 5) has larger counts, but its 1,296 states do
not fit the table. The saturation does act in the ranking accumulator, for
invalid sequences.

Since T rounds down, each state keeps at least (1 - 2^-15) of its sum in each
of its three truncations, so the root count is at least (1 - 60 x 2^-15) of
the exact count 20!/(n0! n1! n2! n3!). Both compositions of the check lose
about 1.5e-4.

3 Unranking and ranking
=======================

``unrank`` follows the specification, Section 3.3. Its start value is 32 bits
wide, so that beside every 30-bit index it also accepts values from 2^30 up
to the root count. The check uses these to produce valid sequences whose rank
is 2^30 or more. The result holds the 20 amplitudes, the address read in each
step and the address after the last step, which is 0 for every value below
the root count.

``rank`` follows the specification, Section 3.4. Its result holds the
delivered index (bits 29:0 of the accumulator), the whole accumulator, the
composition error, the range error, their OR as the error that the hardware
counts, and the address read in each step. After a composition error the walk
goes on through the rows it reaches, the zero rows beyond the last state
included, exactly as the dematcher does.

4 Gearboxes and frames
======================

The gearbox functions implement the stream rules of the Chubut-DM Interface
Specification, Sections 3.1 and 3.2. Each of them fills one bit stream from
its input and cuts the stream into its output, so the payload stream is
counted from bit 0 of word 0 and the amplitude stream from amplitude 0 of
word 0. For example, index 1 is {word 1 bits 27:0, word 0 bits 31:30}, and
sequence 1 is {amplitude word 2 bits 15:0, amplitude word 1 bits 31:8}.

``match_frame`` turns 15 payload words into 20 amplitude words through 16
calls of ``unrank``. ``dematch_frame`` turns 20 amplitude words into 15 payload
words through 16 calls of ``rank``, and it also returns the number of
sequences with an error (0 to 16).

5 Package contents
==================

The types of the package are listed in the following table.

========================  ==================================================
Type                      Content
========================  ==================================================
``dm_composition_t``      ``logic [3:0][4:0]``, element a is na
``dm_table_t``            ``logic [1023:0][63:0]``, one row per address
``dm_row_t``              ``logic [63:0]``
``dm_count_t``            ``logic [20:0]``, {shift, mantissa}
``dm_index_t``            ``logic [29:0]``
``dm_sequence_t``         ``logic [19:0][1:0]``, element k is amplitude k
``dm_trace_t``            ``logic [19:0][9:0]``, address read in each step
``dm_payload_frame_t``    15 payload words
``dm_index_frame_t``      16 indices
``dm_sequence_frame_t``   16 sequences of 40 bits
``dm_amplitude_frame_t``  20 amplitude words
``dm_unrank_result_t``    ``amplitudes``, ``trace``, ``last_address``
``dm_rank_result_t``      ``index``, ``accumulator``, ``composition_error``,
                          ``range_error``, ``error``, ``trace``
``dm_dematch_result_t``   ``payload``, ``error_count``
========================  ==================================================

The functions are listed in the following table.

================================================  ==============================================
Function                                          Result
================================================  ==============================================
``make_composition(n0, n1, n2, n3)``              Composition
``composition_valid(composition)``                Sum is 20 and at most 1,024 states
``number_of_states(composition)``                 (n0+1)(n1+1)(n2+1)(n3+1)
``weight(composition, level)``                    wa
``state_address(composition, r0, r1, r2, r3)``    addr(r)
``root_address(composition)``                     Address of (n0, n1, n2, n3)
``child_address(composition, address, level)``    (address - wa) mod 1,024
``truncate_count(value)``                         T(value) as {shift, mantissa}
``count_value(count)``                            m << s, exact
``hardware_value(count)``                         V, saturated at 2^32 - 1
``threshold(row, level)``                         V of C1 to C3, or 0 for level 0
``build_table(composition)``                      The 1,024 rows
``sequence_count(rows, composition, address)``    Count of a state, from the rows
``root_count(rows, composition)``                 Count of the root, from the rows
``unrank(rows, composition, value)``              Sequence and the addresses read
``rank(rows, composition, amplitudes)``           Index, accumulator, errors and addresses read
``payload_to_indices(words)``                     16 indices
``indices_to_payload(indices)``                   15 payload words
``sequences_to_amplitudes(sequences)``            20 amplitude words
``amplitudes_to_sequences(words)``                16 sequences
``match_frame(rows, composition, payload)``       20 amplitude words
``dematch_frame(rows, composition, words)``       15 payload words and the number of errors
================================================  ==============================================

Note that ``dm_composition_t`` packs the counts in 5-bit fields and is not the
layout of the COMPOSITION register, so a testbench converts between the two.

6 Check
=======

The module ``dm_model_check`` in ``model/dm_model_check.sv`` checks the model
and prints ``BENCH PASS`` or ``BENCH FAIL`` as its last line. The script
``model/run_check.sh`` builds it with Verilator into ``build/model`` and runs
it, and it exits with a nonzero status unless the last line is
``BENCH PASS``. The option ``--icarus`` runs it in Icarus Verilog with smaller
default counts, ``--bad-table`` corrupts the tables, and the plusargs
``+seed``, ``+count``, ``+trials`` and ``+frames`` override the defaults. The
random numbers come from splitmix64 in the check, so both simulators draw the
same values and print the same lines for the same counts.

The check covers the items in the following table, for each of the two
compositions except where noted. The default counts are 100,000 random
indices, 10,000 error trials and 1,000 frames, with seed 1.

=====================  =====================================================================
Item                   Expected result
=====================  =====================================================================
Basic functions        (5, 5, 5, 5) and (8, 6, 4, 3) are rejected, T and V hold at 2^16
                       and 2^32 (once)
Figures                States, root address, weights and root count as in the
                       specification, Section 3.1, root count at least 2^30 and within the
                       truncation bound of Section 2
Table structure        V1 <= V2 <= V3 in every row, V3 = 0 only for r0 = r1 = r2 = 0,
                       bit 63 clear, every shifted mantissa has bit 15 set, zero rows at
                       address 0 and from the number of states up
Indices                0, 2^30 - 1 and the random ones unrank to a sequence of exactly the
                       composition, every address read is below the number of states, the
                       last address is 0, ranking returns the index without error, and
                       index i + 1 unranks to a later sequence than i
Known sequences        Index 0 gives the sorted sequence, index 2^30 - 1 gives 0x018D447A09
                       for (8, 6, 4, 2) and 0x603A4685C1 for (7, 6, 5, 2)
Changed amplitude      One amplitude of a valid sequence moved to another level gives a
                       composition error and no unknown bit
Swapped amplitudes     Two amplitudes exchanged give no composition error
Range                  Values 2^30 - 1, 2^30, root count - 1 and random values from 2^30 up
                       to the root count unrank to valid sequences that rank back to the
                       value, with a range error from 2^30 up
Invalid walks          All amplitudes 3 rank to 2,789,728,842 for (8, 6, 4, 2) and saturate
                       at 4,294,967,295 for (7, 6, 5, 2), nine 0s then eleven 1s pass the
                       unused rows and rank to 39,960 and 4,092,120, all with an error
Gearboxes              Random frames round-trip both ways and every bit lands where the
                       stream rules put it (once)
Frames                 Random payload frames match to sequences of the composition and
                       dematch back with no error, and one changed amplitude gives exactly
                       one error and leaves the other 15 indices unchanged
=====================  =====================================================================

The figures that the check prints for the two compositions are given in the
following table.

==============  ======  ============  =============  =============  ===============
Composition     States  Root address  Root count     Exact count    Truncation loss
==============  ======  ============  =============  =============  ===============
(8, 6, 4, 2)    945     944           1,745,682,432  1,745,944,200  261,768
(7, 6, 5, 2)    1,008   1,007         2,793,078,784  2,793,510,720  431,936
==============  ======  ============  =============  =============  ===============

With ``--bad-table`` the check flips bit 12 of the root row in both tables,
which is mantissa bit 12 of C1. The row stays ordered and normalized and the
root count is unchanged, so only the walks can detect it. Values in a band of
2^26 above the old C1 then descend into child 0 with a remainder larger than
its count.

The results of the two runs with the default counts are given in the
following table. The failed index-walk checks are given for (8, 6, 4, 2) and
(7, 6, 5, 2). The time of the normal run includes the Verilator build of
about 5 s, which the second run reuses.

===============  =======  ======  ===============================  ======  ==============
Run              Checks   Failed  Failed in the index walks        Time    Last line
===============  =======  ======  ===============================  ======  ==============
Normal           870,060  0       0 and 0                          6.7 s   BENCH PASS
``--bad-table``  870,060  46,388  21,079 and 21,586                2.2 s   BENCH FAIL
===============  =======  ======  ===============================  ======  ==============

The Icarus run with 1,000 indices, 200 trials and 20 frames takes about 6.5 s
and prints the same lines as Verilator with those counts.
