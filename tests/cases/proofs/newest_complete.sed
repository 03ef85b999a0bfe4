2s/^module pyramid_builder$/module pyramid_builder_mutant/
152s/newest <= build_slot;/newest <= 1'b1;/
