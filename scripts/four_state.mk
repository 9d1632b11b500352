# Four-state reset simulation

.PHONY: four-state

# Pass a case of tests/cases as XSTATE_CASE to run it instead of the idle reset
four-state:
	scripts/four_state.sh $(XSTATE_CASE)
