# Continuous integration: the function checks of both levels with mutants
# and coverage (from the RTL freeze on),
# then the flow at full size, the early constraint check on each placed
# level, our own floorplan checks, the sign-off's macro, grid, routing and
# slack checks on the routed slice, and the equivalence of each level's last
# netlist with the RTL. A miss fails CI unless signoff/pending lists it. The
# cluster is routed, filled and proved, and held to its own router and slack
# reports; the sign-off's layout checks of the cluster took more than an
# hour and run in make signoff.

CI_OUT := build/ci

# The constrained-endpoint and SDC checks run in the early check of each
# placed level, on the same constraints: on the routed slice they took twenty
# minutes against two there.
LAYOUT_CHECKS := macros,grid,routing,slack

.PHONY: ci ci-function ci-slice ci-cluster

ci: ci-function ci-slice ci-cluster

ci-function:
	signoff run signoff/rbf_slice.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/rbf_slice.function
	signoff run signoff/rbf_cluster.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/rbf_cluster.function

ci-slice:
	$(MAKE) BLOCK=rbf_slice place
	signoff run signoff/rbf_slice.toml --early build/rbf_slice/4_place.def --out $(CI_OUT)/rbf_slice.early
	$(MAKE) BLOCK=rbf_slice floorplan-check
	$(MAKE) BLOCK=rbf_slice floorplan-check-negative
	$(MAKE) BLOCK=rbf_slice final
	$(MAKE) BLOCK=rbf_slice routed-gate
	$(MAKE) BLOCK=rbf_slice routed-gate-negative
	signoff run signoff/rbf_slice.toml --only $(LAYOUT_CHECKS) --out $(CI_OUT)/rbf_slice.layout
	$(MAKE) BLOCK=rbf_slice equivalence

ci-cluster: ci-slice
	$(MAKE) views
	$(MAKE) BLOCK=rbf_cluster place
	signoff run signoff/rbf_cluster.toml --early build/rbf_cluster/4_place.def --out $(CI_OUT)/rbf_cluster.early
	$(MAKE) BLOCK=rbf_cluster floorplan-check
	$(MAKE) BLOCK=rbf_cluster final
	$(MAKE) BLOCK=rbf_cluster routed-gate
	$(MAKE) BLOCK=rbf_cluster equivalence
