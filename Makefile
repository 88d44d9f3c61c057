# Busselton-FEC build and checks
# make ci       the landing checks (README, "Testing")
# make signoff  every level from a clean checkout, then the sign-off command

SHELL := /bin/bash
THREADS ?= 8
PYTHON ?= python3
export TMPDIR ?= /tmp
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export PYTHON_EXE ?= /opt/eda/bin/python3

.PHONY: ci test-model test-checks cases model bench bench-part bench-top mutants mutants-part \
        mutants-top flow clean

ci: test-model test-checks bench mutants flow

# Reference model
test-model:
	$(PYTHON) -m unittest discover -s tests/model -t .

cases:
	$(PYTHON) model/casegen.py

# Bad-input tests of the project's own target scripts
test-checks:
	$(PYTHON) -m unittest discover -s tests/checks -t .

# Murphi models, outside CI
model:
	model/murphi/run.sh

# Testbenches through the sign-off command
bench: bench-part bench-top

bench-part:
	signoff run signoff/fec_part.toml -j $(THREADS) --only lock,design,bench,coverage --out build/signoff/fec_part.bench

bench-top:
	signoff run signoff/fec_top.toml -j $(THREADS) --only lock,design,bench,coverage --out build/signoff/fec_top.bench

# Mutants, from the first landing whose benches pass
mutants: mutants-part mutants-top

mutants-part:
	signoff run signoff/fec_part.toml -j $(THREADS) --only mutants --out build/signoff/fec_part.mutants

mutants-top:
	signoff run signoff/fec_top.toml -j $(THREADS) --only mutants --out build/signoff/fec_top.mutants

# Flow: fec_part through global placement with its checks, then early sign-off at both levels
include flow/Makefile.inc

flow: ci-flow ci-early

clean:
	rm -rf build/*
