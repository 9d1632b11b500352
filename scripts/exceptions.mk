# Timing exceptions and the endpoints they cover

.PHONY: exceptions

exceptions:
	scripts/exceptions.sh
