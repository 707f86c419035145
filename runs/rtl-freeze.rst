RTL freeze
==========

The RTL is frozen at commit ``1ab5611``. The design's own RTL (``rtl/slice``,
``rtl/top``, ``rtl/common`` and the package) last changed at ``52fa9a8``: the
fill stage takes the port into its registers on every edge, and the
crossbar's counts are worked out with and without the grant, which only
chooses. Both changes came from the cluster's global-route reports
(``cluster-route.rst``, runs C and G). Commit ``1ab5611`` adds a stuck-cell
hook to the data macro's simulation model, which is off unless the testbench
arms it, so that the ``bist`` run can check the failing address that
``BIST_STATUS`` reports. The layout never sees the model.

From here on an RTL change needs a reason from a report, a review finding or
a failing test, named in its commit message and in a run record.

Coverage
--------

Coverage is measured by the sign-off command over all twelve bench runs, and
runs in CI from the freeze on (``make ci-function`` on both levels). The
target is 90% of lines and of branches at each level.

=========  ==============================  ==========  ============
Level      Run                             Lines       Branches
=========  ==============================  ==========  ============
slice      whole sign-off at ``ed9fe43``   99.2%       98.5%
                                           (753/759)   (267/271)
=========  ==============================  ==========  ============

At ``ed9fe43`` the points not reached were the two BIST mismatch branches of
``rbf_mbist``, which only a failing memory takes, and two select arms of
``rbf_line_buffer``. The stuck-cell case of ``1ab5611`` takes the BIST
branches.

Mutants
-------

With the bench of ``1ab5611`` the sign-off's mutant check catches 30 of 30
drawn over the cluster and 19 of 20 in its control logic, and 26 of 30 and
18 of 20 on the slice. The cluster's control survivor holds ``half_open`` of
``rbf_fill`` at 0. It only feeds the BIST refusal, and every half-written line
is also dirty, pending or still in the fill queue, which refuse BIST anyway;
this rests on reading the RTL, not on a proof. The slice's survivors are
listed in ``signoff-rbf_slice.txt``.
