# TOOL CHECK
# Fails early, with the missing name, when a tool that the flow calls is absent.
TOOLS_NEEDED = gatesyn laypnr poppy eqcheck signoff verilator yosys openroad klayout

.PHONY: tools

tools:
	@for tool in $(TOOLS_NEEDED); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@gatesyn --version
	@laypnr --version
	@poppy --version
	@eqcheck --version
	@test -d "$(FLOW_HOME)/platforms/asap7" || { echo "missing the asap7 platform under FLOW_HOME"; exit 1; }
