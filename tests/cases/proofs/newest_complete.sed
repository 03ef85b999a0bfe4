2s/^module pyramid_builder$/module pyramid_builder_mutant/
s/newest <= build_slot;/newest <= 1'b1;/
