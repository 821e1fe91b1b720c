Continuous integration
======================

``bash .ci/run`` in a fresh clone of commit 0cf7c62, with an empty ``HOME``
and an empty ``build/``, while the top's sign-off run shared the machine::

    --- model passed (1 s)
    --- cases passed (12 s)
    --- function_engine passed (11 s)
    --- function_top passed (22 s)
    --- mutants_engine passed (110 s)
    --- mutants_top passed (355 s)
    --- coverage passed (33 s)
    --- four_state passed (1 s)
    --- four_state_fault passed (0 s)
    --- scan_shift_fixture passed (11 s)
    --- engine_gpl passed (184 s)
    --- check_placed passed (141 s)
    --- check_placed_fault passed (2 s)
    --- scan_shift passed (170 s)
    --- proofs passed (6 s)
    --- early_engine passed (26 s)
    --- early_top passed (42 s)
    ci: 17 passed, 0 failed

1127 s in all, about 19 minutes. The lock check found no locked limits
beside that clone, so it was not applicable there; it runs and passes in
the working tree. Earlier runs took 1000 s at commit b9c3d35 and 1293 s at
commit 4e4079d.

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
