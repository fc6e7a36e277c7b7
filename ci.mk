# Continuous integration, the README's test command
.PHONY: ci
ci:
	scripts/ci.sh

# Full sign-off from a clean checkout: both levels to GDS, the command at both
# levels, flat timing and the project's own checks (several hours)
.PHONY: signoff
signoff:
	scripts/signoff.sh
