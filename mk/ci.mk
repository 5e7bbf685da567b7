# CI: sign-off function checks, the lane flow through global placement, early sign-off of both levels
.PHONY: ci
ci:
	bash scripts/ci_steps.sh
