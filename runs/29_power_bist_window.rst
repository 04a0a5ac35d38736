=====================================================
Run 29: the memory test's power in a corrected window
=====================================================

``make power-bist`` runs the sign-off's power and drop checks with the
first memory test of the top's bench run ``sizes`` as the workload. Its
window, 154 to 195 us, was set on release 1.1's bench, where that test ran
from 153,446 to 195,716 ns. The interrupt's bench changes of release 1.2
moved the test: in run 28 the bench printed::

    test from the pin: accepted at edge 21587 (21587 to 21587 allowed), mbist_done at edge 27223, mbist_fail 0

that is 161,903 to 204,173 ns at 7.5 ns, so the window began 8 us before
the test and missed its last 9 us. Release 1.2 had not run the target on
its ECO level, so the move went unseen until run 28, whose SRAMs read
19.7 mW against release 1.1's 28.2 mW.

After release 1.3 the window in the Makefile became 163 to 203 us, and
``make power-bist`` ran again on run 28's build (the release's layout,
unchanged)::

    PASS  power        4 of 4 items passed, 286 s
    PASS  ir           2 of 2 items passed, 384 s
    figures: power_mw=152.78

==========================  =============  =============  ====================
figure                      run 28 window  this run       release 1.1 (run 22)
                            (154-195 us)   (163-203 us)
==========================  =============  =============  ====================
power                       143.7 mW       152.8 mW       149.4 mW
SRAMs                       19.7 mW        28.2 mW        28.2 mW
clock tree                  8.50 mW        8.57 mW        not recorded
worst static drop           1.65 mV, VSS   1.67 mV, VSS   1.39 mV, VSS
==========================  =============  =============  ====================

The SRAMs' power now equals release 1.1's, which shows the window inside
the test. The top reads 3.4 mW more than release 1.1's top, about the
update's rise from the spare flops on the clock tree. Release 1.3's commit
keeps the old window; main has the new one.
