=========================
Release 1.4 sign-off runs
=========================

Release 1.4 is commit f718409. Its RTL is 0abc14f's, its flow 731ff3a's
(seed 11 committed) and its testbenches and model f718409's. Each run below
ran from a fresh clone with an empty build folder on the commit named,
whose RTL and whose testbench for that run are the release's. Commits
2134b3b, 731ff3a and cb6f9d5 differ from f718409 only in the top-level
frame-jump cases, the model, the Murphi model and documents, none of which
the runs on them build. They ran side by side at a load average of 12 to
27 on 15 cores.

==========================  ================================================  ========
Run                         Result                                            Time
==========================  ================================================  ========
``make fullsize``, seeds    on 0abc14f (run 26): five of sixteen seeds meet   71 min
1 to 16                     every clock; 11, 14 and 3 clear the 5 % bar
                            (``runs/fullsize-r26.rst``)
``make release``            on 731ff3a: gate passed, seed 11 packed,          31 min
                            1,632,888 bytes, identical to run 26
                            (``runs/release-1.4.rst``)
``.ci/run``, clean clone    on f718409: passed, empty HOME, 6 of 6 planted    1832 s
                            faults caught, 7 of 7 top-level cases (1,414
                            to 1,502 s each)
``make test-top-extra``     on f718409, six jobs: 33 of 33 passed, the        122 min
                            four frame-jump cases of finding T3 among them
``make netlist-smoke``      on cb6f9d5: smoke case, 90 passed, 0 failed       66 min
``make coverage``           on cb6f9d5: 92.8 % (3,774 of 4,069 lines),        21 min
                            smoke, errors and linkloss passed
``make test-video-full``    on cb6f9d5: 7 passed, 0 failed                    20 min
``make fourstate``          on 2134b3b: 417 passed, 0 failed                  65 min
``make fullrate``, 12       on 731ff3a: ``withhold12`` 109 of 109 in 3,458    65 min
frames                      s, ``bit12`` 113 of 113 in 3,530 s
``make fullrate``, 60       on 0abc14f: ``frames60`` 201 of 201 in            262 min
frames                      15,715 s, ``worst60`` 281 of 281 in 15,482 s
``make fault-sweep``        on cb6f9d5: 9 of 9 planted sweep faults caught    52 min
HyperRAM window run         on cb6f9d5: 451 of 451 power-ups in each of       7 min
                            four window modes, 72.8 to 84.2 us
``make model``              on the model of fbc69e1: 13 of 13 Murphi runs     12 min
==========================  ================================================  ========

The CI run above includes ``make test-sched`` (242 checks over every
case, the four new frame-jump cases among them), ``make test-writer`` with
its ``spare`` mode (96 of 96) and the model tests (287 of 287), so these
ran on the release commit too.
