REV1_PATCH ?= eco/rev1/rev1.patch
REV1_BUILD ?= build/rev1
REV1_BASE ?= build/tse_top
rev1_build = $(abspath $(REV1_BUILD))
rev1_base = $(abspath $(REV1_BASE))

.PHONY: rev1-synth rev1-logic rev1-equiv

# the patch goes onto a copy of the tree, which is synthesized with the base's own settings
rev1-synth:
	rm -rf $(rev1_build)/tree
	mkdir -p $(rev1_build)/tree
	tar -c --exclude=./build --exclude=./.git . | tar -x -C $(rev1_build)/tree
	patch -d $(rev1_build)/tree -p1 < $(REV1_PATCH)
	$(MAKE) --no-print-directory -C $(rev1_build)/tree top-synth TOP_BUILD=$(rev1_build)/tse_top \
		TILE_VIEWS=$(abspath $(TILE_VIEWS))

# the new logic on the routed top's spares
rev1-logic:
	mkdir -p $(rev1_build)/logic
	openroad -python -no_splash -exit eco/rev1/logic.py --base-odb $(rev1_base)/results/6_final.odb \
		--base-synth $(rev1_base)/results/1_synth.odb --patched-synth $(rev1_build)/tse_top/results/1_synth.odb \
		--out $(rev1_build)/logic 2>&1 | tee $(rev1_build)/logic/logic.log; exit $${PIPESTATUS[0]}

# sign-off's equivalence of the edited top with the patched netlist, on a run-time copy of the top's configuration
rev1-equiv:
	sed -e 's#^top_odb = .*#top_odb = "$(rev1_build)/logic/rev1_logic.odb"#' \
		-e 's#^top_synth = .*#top_synth = "$(rev1_build)/tse_top/results/1_synth.v"#' \
		-e 's#^tile_views = .*#tile_views = "$(abspath $(TILE_VIEWS))"#' \
		-e 's#^tile_lef = .*#tile_lef = "$(rev1_base)/tile/tse_tile.lef"#' \
		-e 's#^top_gds = .*#top_gds = "$(rev1_base)/results/6_final.gds"#' \
		signoff/tse_top.toml > $(rev1_build)/equiv.toml
	signoff run $(rev1_build)/equiv.toml --only equiv --out build/signoff/rev1_equiv
