Continuous integration
======================

``bash .ci/run`` in a fresh clone of commit b9c3d35, with an empty ``HOME``
and an empty ``build/``, while a flow run of the top shared the machine::

    --- model passed (2 s)
    --- cases passed (10 s)
    --- function_engine passed (11 s)
    --- function_top passed (21 s)
    --- mutants_engine passed (113 s)
    --- mutants_top passed (330 s)
    --- coverage passed (32 s)
    --- four_state passed (0 s)
    --- four_state_fault passed (1 s)
    --- scan_shift_fixture passed (12 s)
    --- engine_gpl passed (152 s)
    --- check_placed passed (97 s)
    --- check_placed_fault passed (2 s)
    --- scan_shift passed (145 s)
    --- proofs passed (5 s)
    --- early_engine passed (23 s)
    --- early_top passed (44 s)
    ci: 17 passed, 0 failed

1000 s in all, about 17 minutes. The lock check found no locked limits
beside that clone, so it was not applicable there; it runs and passes in
the working tree. The earlier run at commit 4e4079d took 1293 s.

.. list-table:: Mutants
   :header-rows: 1

   * - Level
     - All (bar 26 of 30)
     - Control (bar 14 of 20)
     - Survivors
   * - engine
     - 26 caught, 2 equivalent
     - 19 caught, 2 equivalent
     - 0, 2, 7, 11 (idle macro pins, unused reads, a read register that
       reloads with the same value); 101 in control (a stored minimum that
       follows the running minimum after it has been used)
   * - top
     - 28 caught, 3 equivalent, 1 set aside
     - 14 caught, 2 equivalent
     - 21 and 32 in all: write-through reads that nothing uses, and a
       clock-gate enable held on (power only); 93, 96, 100, 101, 103 and 105
       in control: a pending flag cleared late while idle, one cycle more of
       synchronizer latency after a reset, BIST read enables in a cycle where
       nothing is compared or left set after a reset, and clock-gate enables
       held on. 103 can be caught by a core reset in BIST's last element
       followed by a second BIST run; that test is not written yet.
