=========================
Release 1.3 sign-off runs
=========================

Release 1.3 is commit 00a556f. Its RTL is 3143cc6's, its testbenches
80b3d26's and its flow 7861460's. Each run below ran from a fresh clone
with an empty build folder on the commit named, whose RTL and whose
testbench for that run are the release's, except the two 60-frame
full-rate runs on 44b5068 (see the last paragraph). They ran side by side
at a load average of 5 to 25 on 15 cores.

==========================  ================================================  ========
Run                         Result                                            Time
==========================  ================================================  ========
``make release``            on 27140da (run 24 netlist): gate passed with     39 min
                            seed 15; superseded by 3143cc6
``make release``, seeds     on 3143cc6 with seed 15 committed (run 25):       40 min
9 to 16, and seeds 1 to 8   gate failed, seed 15 at +4.6 %; seeds 14 and 1
                            clear the bar (``runs/fullsize-r25.rst``)
``make release``            on 7861460: gate passed, seed 14 packed,          27 min
                            1,629,630 bytes, identical to run 25
                            (``runs/release-1.3.rst``)
``.ci/run``, clean clone    on 00a556f: passed, empty HOME, 6 of 6 planted    1762 s
                            faults caught, 7 of 7 top-level cases (1,388
                            to 1,510 s each)
``make test-top-extra``     on 00a556f, five jobs: 29 of 30 passed,           132 min
                            ``framejump_two_burst`` failed (99 passed, 5
                            failed), as listed in the known issues
``make netlist-smoke``      on 03f4d21: smoke case, 90 passed, 0 failed       63 min
``make coverage``           on 03f4d21: 92.9 % (3,758 of 4,047 lines),        18 min
                            smoke, errors and linkloss passed
``make test-video-full``    on 00a556f: 7 passed, 0 failed                    28 min
``make fourstate``          on 114a0d9: 417 passed, 0 failed                  83 min
``make fullrate``, 12       on 114a0d9: ``withhold12`` 109 of 109,            79 min
frames                      ``bit12`` 113 of 113
``make fullrate``, 60       on 44b5068: ``frames60`` 201 of 201 in 17,806     297 min
frames                      s, ``worst60`` 281 of 281 in 16,991 s
``make fault-sweep``        on 27140da: 9 of 9 planted sweep faults caught    66 min
HyperRAM window run         on 27140da: 451 of 451 power-ups in each of       6 min
                            four window modes, 72.8 to 84.2 us
``make model``              on the model of bf0ff90: 11 of 11 Murphi runs     15 min
==========================  ================================================  ========

27140da and 114a0d9 differ from the release only where the rows do not
reach: 27140da lacks the one line of 3143cc6 in the frame manager, which
neither the sweep nor the HyperRAM testbench builds, and 114a0d9 has the
release RTL with the testbenches of the four-state and full-rate runs
unchanged since. The 60-frame runs started on 44b5068 so that they could
finish in the time available. Its frame manager lacks the same line, which
acts only when a jump claim meets a discard already pending from a memory
reset or a link loss, and full-rate traffic has neither.

Not run: ``make test-writer-sizes`` and ``make fault-sweep`` on the release
commit itself.
