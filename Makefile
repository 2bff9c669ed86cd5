# Variscite-L1PF build: RTL checks, the flow to GDS, hand-off views and sign-off.
SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/Makefile.flow
-include model/murphi/model.mk

SIGNOFF_OUT := build/signoff

.PHONY: help ci bench early signoff views

help:
	@echo "make ci        checks run on every landing"
	@echo "make place     the flow through placement (build/flow)"
	@echo "make gds       the flow to GDS"
	@echo "make signoff   every stage from a clean checkout, then the sign-off run and the project's own checks"
	@echo "make views     hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC"
	@echo "make model     Murphi protocol models (outside CI)"

bench:
	signoff run signoff/l1pf.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench

ci:
	.ci/run
