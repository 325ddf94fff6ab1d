ECO_BUILD := build/eco
ECO_SOURCE := $(ECO_BUILD)/src
ECO_CONFIG := signoff/muskie_ote_eco.toml

# patched copy
# The copy is taken from the committed tree, never from the checkout, and the patches of that tree
# are applied in name order without fuzz, so that a patch that no longer fits stops the build.
.PHONY: eco-src
eco-src:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	git archive HEAD | tar -x -C $(ECO_SOURCE)
	for patch in $$(cd $(ECO_SOURCE) && ls eco/*.patch | sort); do \
	  echo "eco-src: $$patch"; \
	  patch -d $(ECO_SOURCE) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -s <$(ECO_SOURCE)/$$patch \
	    || { echo "eco-src: $$patch does not apply"; exit 1; }; \
	done
	jq --arg root $(ECO_SOURCE)/ -f eco/design.jq $(ECO_SOURCE)/design.json >$(ECO_BUILD)/design.json

# sign-off of the patched copy
.PHONY: eco-function
eco-function: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco_function -j 2
