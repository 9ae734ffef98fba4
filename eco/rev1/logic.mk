REV1_BASE ?= build/tse_top
rev1_base = $(abspath $(REV1_BASE))
rev1_logic = $(abspath $(REV1_BUILD))/logic

.PHONY: rev1-logic rev1-equiv rev1-slack rev1-link-hold

# the new logic on the routed top's spares, from the patched netlist that rev1-synth writes
rev1-logic:
	mkdir -p $(rev1_logic)
	openroad -python -no_splash -exit eco/rev1/logic.py --base-odb $(rev1_base)/results/6_final.odb \
		--base-synth $(rev1_base)/results/1_synth.odb \
		--patched-synth $(abspath $(REV1_TOP_BUILD))/results/1_synth.odb --out $(rev1_logic) 2>&1 \
		| tee $(rev1_logic)/logic.log; exit $${PIPESTATUS[0]}

# sign-off's equivalence of the edited top with the patched netlist, on a run-time copy of the top's configuration
rev1-equiv:
	sed -e 's#^top_odb = .*#top_odb = "$(rev1_logic)/patched.odb"#' \
		-e 's#^top_synth = .*#top_synth = "$(abspath $(REV1_TOP_BUILD))/results/1_synth.v"#' \
		-e 's#^tile_views = .*#tile_views = "$(abspath $(TILE_VIEWS))"#' \
		-e 's#^tile_lef = .*#tile_lef = "$(rev1_base)/tile/tse_tile.lef"#' \
		-e 's#^top_gds = .*#top_gds = "$(rev1_base)/results/6_final.gds"#' \
		$(if $(wildcard $(REV1_BUILD)/tse_top.json),-e 's#^design = .*#design = "$(REV1_BUILD)/tse_top.json"#') \
		signoff/tse_top.toml > $(rev1_logic)/equiv.toml
	signoff run $(rev1_logic)/equiv.toml --only equiv --out build/signoff/rev1_equiv

# setup at SS and hold at FF at the D pins that the patch drives, on placement estimates, before it is routed
rev1-slack:
	for corner in slow fast; do \
		SLACK_DB=$(rev1_logic)/patched.odb SLACK_CORNER=$$corner SLACK_POINTS=$(rev1_logic)/endpoints.txt \
			TILE_VIEWS=$(abspath $(TILE_VIEWS)) openroad -exit eco/rev1/patch_slack.tcl \
			> $(rev1_logic)/slack_$$corner.log 2>&1 || exit 1; \
		grep '^slack' $(rev1_logic)/slack_$$corner.log; \
	done

# hold at FF on the new chain links in shift, into each new flip-flop and into the one after it
rev1-link-hold:
	awk -F'\t' '!/^#/ {print $$1; print $$6}' $(rev1_logic)/spare_flops.tsv > $(rev1_logic)/links.txt
	SLACK_DB=$(rev1_logic)/patched.odb SLACK_CORNER=fast SLACK_POINTS=$(rev1_logic)/links.txt SLACK_MODE=shift \
		SLACK_PIN=SI TILE_VIEWS=$(abspath $(TILE_VIEWS)) openroad -exit eco/rev1/patch_slack.tcl \
		> $(rev1_logic)/link_hold.log 2>&1
	grep '^slack' $(rev1_logic)/link_hold.log
