2s/^module pyramid_builder$/module pyramid_builder_mutant/
169s/else if (complete \&\& build_slot == slot)/else if (1'b1 \&\& build_slot == slot)/
