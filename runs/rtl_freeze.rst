RTL freeze
==========

The RTL is frozen as it stands at commit efb9679 ("Register the clear words beside the banks"); no file
under ``rtl/`` has changed since. A later RTL change needs a reason from a report, a review or a failing
test, and is made as an ECO patch under ``eco/`` that the Makefile applies to a copy, so that the frozen
design still rebuilds.

The last RTL changes before the freeze, each with its reason:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 1afb604
     - register copies for the E2 flags and slices, local copies of static settings, a clamp stage in
       the interpolator, window registers loaded every cycle, bank forwarding merged at B2
     - first placement at SS: -60 ps on the level tracker's group counts (runs/placement_first.rst)
   * - b29f96e
     - the sample reset holds the sample half of the register handshake instead of clearing it
     - counterexample of the crossing model (doc/models.rst)
   * - d2e9fab
     - the UI-center flags wait until FRONT has run seven cycles on valid copies
     - bench runs ``reset_alone``, ``ui_step`` and ``patterns``: decisions on stale step multiples
   * - efb9679
     - the clear words are registered beside the banks
     - first clock tree: -74.9 ps from ``u_control.clr_valid`` to the bank count registers

Release 1.1 is a respin of the base layers with the same function. The freeze holds for it but for one
change, and release 1.0 rebuilds from its tag, so the change is made in ``rtl/`` itself:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - ``ID`` carries a revision field in bits 15:8, driven bit by bit from tie cells that synthesis and
       layout keep (``rtl/eacc_revision.sv``); release 1.1 reads revision 1
     - hand-off review of release 1.0: ``ID`` was a constant that synthesis folds, so a metal-only fix
       could not be told from the base by software (design review, row H2)

At the freeze, the twelve bench runs pass in the sign-off bench check, coverage is 99.8% of lines and
99.3% of branches, 28 of 30 mutants and 18 of 20 control mutants are caught, and the synthesized and
routed netlists are proved equal to the RTL. Coverage and mutants run in CI from this point.
