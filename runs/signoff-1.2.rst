=========================
Release 1.2 sign-off runs
=========================

Release 1.2's RTL and testbenches are frozen at commit 14fe400, and its
flow at f3b0a3a, which only commits seed 14 (``runs/fullsize-r23.rst``).
The runs below ran on 14fe400 from fresh clones with empty build folders,
except the release build, which ran on f3b0a3a, and ``make model``, which
ran on 8ff0441, where the Murphi model learnt the new frame rule. They ran
side by side on this machine, at a load average of 10 to 30 on 15 cores,
so their times are those of a loaded machine. CI, the four-state run and
one extra top-level case ran out of time on their first attempt because of
it.

==========================  ================================================  ========
Run                         Result                                            Time
==========================  ================================================  ========
``make release``            on 14fe400 (run 22): every seed of 1 to 8         65 min
                            routed, five meet every clock, none with 5 %
                            to spare, so the gate failed and nothing was
                            packed (``runs/fullsize-r22.rst``)
``make fullsize``, seeds    run 23: four meet every clock, seed 14 with       47 min
9 to 16                     5 % to spare (``runs/fullsize-r23.rst``)
``make release``            on f3b0a3a: gate passed, seed 14 packed,          54 min
                            1,630,817 bytes, netlist and all eight
                            configurations identical to run 23
                            (``runs/release-1.2.rst``)
``.ci/run``, clean clone    on f3b0a3a: passed, empty HOME, 6 of 6 planted    2041 s
                            faults caught, 7 of 7 top-level cases (1,318
                            to 1,450 s each); a first attempt on 14fe400
                            at a load of about 28 failed by time-outs
``make test-top-extra``     25 of 25 passed: 23 on 14fe400 (``hostregs``      75 min
                            205 of 205); ``return_sweep`` ran out of its
                            90 minutes there at a load of about 28, and it
                            and ``pattern`` were stopped unfinished; both
                            passed on 1ea7775 (149 of 149 in 4,528 s and
                            221 of 221 in 1,758 s)
``make netlist-smoke``      smoke case on the netlist, 90 passed, 0 failed    96 min
``make coverage``           93.2 % of RTL lines (3,742 of 4,017), smoke,      37 min
                            errors and linkloss passed
``make test-video-full``    7 passed, 0 failed                                43 min
``make model``              on 8ff0441: 10 of 10 Murphi runs, the release     21 min
                            1.0, 1.1 and candidate variants failing as
                            they must
``make fourstate``          out of time at 1.97 of 4.94 ms on 14fe400, no     108 min
                            check failed; on 1ea7775 with a 3-hour limit,
                            417 passed, 0 failed (``runs/fourstate.rst``)
``make fullrate``           on 14fe400, 60 frames (default and worst          stopped
                            alignment) and 12 frames (withheld, default,
                            worst): stopped unfinished, no check failed
                            (``runs/fullrate.rst``)
``make fullrate``, 12       on 1ea7775: ``withhold12`` 109 of 109,            84 min
frames                      ``bit12`` (bit-level links, link 2 lost and
                            back) 113 of 113 (``runs/fullrate.rst``)
``make fullrate``, 60       on 1ea7775: ``worst60`` 281 of 281, 60 frames     340 min
frames                      with the model's CRC; the default run stopped
                            unfinished at 1,000 ms of about 1,085, no
                            check failed (``runs/fullrate.rst``)
``make fault-sweep``        on 1ea7775: 9 of 9 planted sweep faults caught    67 min
``.ci/run``, clean clone    on 1ea7775: passed, empty HOME, 6 of 6 planted    1467 s
                            faults caught, 7 of 7 top-level cases (about
                            1,180 s each), beside four single-thread runs
                            at a load of 6 to 12
==========================  ================================================  ========

The HyperRAM calibration tests that decided the vote ran on 87cb5f4, whose
RTL is the release's: ``make test-hyperram`` 22 of 22 and
``make test-hyperram-window`` 451 of 451 power-ups at the first attempt in
each of its four window modes, with calibration taking 72.8 to 84.2 us.

Runs on 1ea7775
===============

The runs on 14fe400 that ran out of time or were stopped, because the
machine carried every sign-off run at once, ran again from fresh clones of
1ea7775 on a machine of the same kind, together with the bit-level
full-rate run, ``make fault-sweep`` and CI. 1ea7775's RTL and testbenches
are 14fe400's and its flow is f3b0a3a's; the commits between change only
documents and run records. These runs carried a load average of 2 to 12 on
15 cores. The rows that name 1ea7775 above are theirs; the 60-frame runs
are in ``runs/fullrate.rst``, section Release 1.2 runs on 1ea7775.

Commands::

    make release                      # on f3b0a3a
    env -i PATH="$PATH" HOME=/var/cache/ci-home bash .ci/run
    make test-top-extra TOP_EXTRA_JOBS=4
    make fourstate
    make coverage
    make netlist-smoke NETLIST_CASES=smoke
    make test-video-full
    make model                        # on 8ff0441
    make fullrate FULLRATE_FRAMES=12 FULLRATE_NAME=withhold12 FULLRATE_WITHHOLD="5:0:1 5:2:3 9:1:2 9:3:1"
    make fullrate FULLRATE_FRAMES=12
    make fullrate FULLRATE_FRAMES=12 FULLRATE_ALIGN=worst

On 1ea7775, one fresh clone per line::

    make fullrate
    make fullrate FULLRATE_ALIGN=worst
    make fullrate FULLRATE_FRAMES=12 FULLRATE_NAME=bit12 FULLRATE_LINKS=bit FULLRATE_LOSE=2:6:2000
    make fullrate FULLRATE_FRAMES=12 FULLRATE_NAME=withhold12 FULLRATE_WITHHOLD="5:0:1 5:2:3 9:1:2 9:3:1"
    make fourstate FOURSTATE_TIMEOUT=10800
    make test-top-extra TOP_EXTRA_CASES="pattern return_sweep" TOP_EXTRA_TIMEOUT=10800
    make fault-sweep
    env -i PATH="$PATH" HOME=/var/cache/ci1-home bash .ci/run
