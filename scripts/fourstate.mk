.PHONY: fourstate

PYTHON ?= python3

fourstate:
	$(PYTHON) scripts/fourstate.py
