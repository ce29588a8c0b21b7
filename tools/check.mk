.PHONY: tool-check

# every tool that the flow calls must be on the path
tool-check:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	    command -v $$tool >/dev/null 2>&1 || { echo "$$tool is not installed"; exit 1; }; \
	done
