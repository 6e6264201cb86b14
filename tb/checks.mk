# MUTANT CHECKS
# Proof that the copy's queue_valid[3] reset mutant changes no output under the interface's
# reset length, and the input stage's fetch tag check over every bench run.
FORMAL_BUILD ?= build/formal
FETCH_BUILD ?= build/bench/fetch

.PHONY: formal-copy-reset fetch-tags

formal-copy-reset:
	FORMAL_BUILD=$(FORMAL_BUILD) bash tb/formal/copy_reset.sh

fetch-tags:
	BENCH_BUILD=$(FETCH_BUILD) bash tb/fetch_tags.sh
