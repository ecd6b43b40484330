r10: proof of the surviving mutant
==================================

Sign-off's mutation check leaves one survivor, ``u_datapath.ctl_word_q`` without its reset, which
the specification had only argued unobservable. ``make prove-word-reset`` (at commit 7e0cd62,
cores 8 and 9) now proves it equivalent. A miter runs the datapath beside a copy made at run time
from the RTL with that one reset line deleted, from the same free inputs, with a reset at any
time. The asserted state relation holds every token field equal, each token word stage equal
wherever its valid bit is set, and every datapath register equal, and it implies that all twelve
outputs are equal. SymbiYosys proved it by k-induction (``smtbmc yices``, depth 2):

.. code-block:: text

   summary: engine_0 (smtbmc yices) returned pass for basecase
   summary: engine_0 (smtbmc yices) returned pass for induction
   summary: successful proof by k-induction.
   word_reset: prove PASS after 232 s

``make prove-word-reset-bad`` runs the same proof on two broken copies, and each must end in a
counterexample: the mutant with its valid bits also left without reset (counterexample in the base
case at step 2, 124 s) and a line port whose ``line_sol`` no longer waits for a valid output word
(110 s). Both failed as they must.

The proof covers the datapath alone, with the sequencer's tokens and the SRAM read data free,
which is more than the design needs. The clock gate is a model of the cell's table, the RTL's
bank assertion and lane-count check are left out (they constrain the tokens, which are free here),
and the proof is two-valued. In the mutant's multipliers the solver takes the original's product
whenever the operands match, which changes no value. The proof runs outside CI and sign-off,
because it takes about four minutes.
