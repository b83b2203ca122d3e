# Release 1.1 (ECO eco1): the patched sources, their synthesis, the ECO on
# the 1.0 engine's final database and its sign-off. The 1.0 sources stay as
# they are; make applies the patches in eco/ to a copy in build/eco1/src.

ECO1 = $(BUILD)/eco1
ECO1_SOURCES = $(ECO1)/src/applied
ECO1_PATCHES = $(wildcard eco/*.patch)

.PHONY: eco1-sources
eco1-sources: $(ECO1_SOURCES)

$(ECO1_SOURCES): $(ECO1_PATCHES) $(wildcard rtl/*.v) $(wildcard tb/*.sv) $(wildcard model/*.py)
	rm -rf $(ECO1)/src
	mkdir -p $(ECO1)/src
	cp -r rtl tb model $(ECO1)/src/
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1)/src < $$patch || exit 1; done
	touch $@

# the project's own checks and the hand-off views on the ECO layout
-include scripts/eco1_checks.mk
