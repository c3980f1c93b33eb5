# Base layout of the functional ECO

# The Makefile includes this file only at release 1.3's commit 2455fb0, where `make signoff` runs it.

# Release 1.3 is an ECO on release 1.2's routed layout, so the base is built from release 1.2's commit, with
# that commit's RTL, constraints and flow, in a tree of its own. Its stages are redone only when that
# content changes, which a fixed commit never does. Run r31 showed a release commit building its layout
# byte for byte again.
BASE_COMMIT := 9868b8a792d0f0210b178982c5a61370ceb3d6c3
BASE_TREE := build/base/tree
BASE_DIR := $(BASE_TREE)/build/$(DESIGN)
BASE_THREADS := 8
BASE_OUTPUTS := $(addprefix $(BASE_DIR)/6_final,.odb .def .v .spef .gds)

.PHONY: base

# Extract the release commit
# The tree is extracted again only when the commit named here differs from the one it holds.
$(BASE_TREE)/commit.txt: FORCE
	@if [ "$$(cat $@ 2>/dev/null)" != "$(BASE_COMMIT)" ]; then \
	  echo "base: extracting $(BASE_COMMIT) into $(BASE_TREE)"; \
	  rm -rf $(BASE_TREE) && mkdir -p $(BASE_DIR) && \
	  git archive $(BASE_COMMIT) | tar -x -C $(BASE_TREE) && echo $(BASE_COMMIT) > $@; \
	fi

# Build the base in its own make, with a clean environment
# None of this checkout's settings reach it, so it runs with release 1.2's own.
$(BASE_DIR)/6_final.odb: $(BASE_TREE)/commit.txt FORCE
	@echo "base: make finish in $(BASE_TREE), log in build/base/finish.log"
	cd $(BASE_TREE) && env -i PATH="$$PATH" HOME="$$HOME" LANG=C.UTF-8 TMPDIR=/tmp FLOW_HOME=$(FLOW_HOME) \
	  PDK_ROOT="$$PDK_ROOT" PYTHON_EXE="$$PYTHON_EXE" make finish NUM_THREADS=$(BASE_THREADS) \
	  > ../finish.log 2>&1 || { tail -20 ../finish.log; exit 1; }
	@grep -E '^(synth|place|cts|grt|route|eco|hold|finish|gds)[a-z_]*: ' build/base/finish.log | tail -5

$(filter-out %.odb,$(BASE_OUTPUTS)): $(BASE_DIR)/6_final.odb
	@test -f $@ || { echo "base: $@ is missing"; exit 1; }

base: $(BASE_OUTPUTS)
