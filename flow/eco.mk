ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)

.PHONY: eco-src

# The rate-check revision's sources: the committed tree with the patches applied, the RTL patch
# first. Only files that differ are copied over, so later stages see unchanged time stamps.
eco-src: $(ECO_PATCHES)
	rm -rf $(ECO_BUILD)/src.new
	mkdir -p $(ECO_BUILD)/src.new
	git archive HEAD | tar -x -C $(ECO_BUILD)/src.new
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_BUILD)/src.new < $$patch || exit 1; done
	@test -f eco/bench.patch || echo "eco-src: no eco/bench.patch, so the copy holds the bench and model of revision A"
	mkdir -p $(ECO_SRC)
	rsync -rc --delete $(ECO_BUILD)/src.new/ $(ECO_SRC)/
	rm -rf $(ECO_BUILD)/src.new
