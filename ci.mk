# Continuous integration: the function checks of both levels, then the flow
# at full size, the early constraint check on each placed level and our own
# floorplan checks. Both levels are routed.

CI_OUT := build/ci

.PHONY: ci ci-function ci-slice ci-cluster

ci: ci-function ci-slice ci-cluster

ci-function:
	signoff run signoff/rbf_slice.toml --only lock,design,bench --out $(CI_OUT)/rbf_slice.function
	signoff run signoff/rbf_cluster.toml --only lock,design,bench --out $(CI_OUT)/rbf_cluster.function

ci-slice:
	$(MAKE) BLOCK=rbf_slice place
	signoff run signoff/rbf_slice.toml --early build/rbf_slice/4_place.def --out $(CI_OUT)/rbf_slice.early
	$(MAKE) BLOCK=rbf_slice floorplan-check
	$(MAKE) BLOCK=rbf_slice floorplan-check-negative
	$(MAKE) BLOCK=rbf_slice route

ci-cluster: ci-slice
	$(MAKE) views
	$(MAKE) BLOCK=rbf_cluster place
	signoff run signoff/rbf_cluster.toml --early build/rbf_cluster/4_place.def --out $(CI_OUT)/rbf_cluster.early
	$(MAKE) BLOCK=rbf_cluster floorplan-check
	$(MAKE) BLOCK=rbf_cluster route
