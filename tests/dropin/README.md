# Drop-in reference

Both files here are generated, by `make dropin-reference` (checks/checks.mk), from the views of a
release 1.0 build, and are not edited by hand:

- release_1_0_abstract.txt: `checks/dropin.py describe` of release 1.0's abstract LEF: class,
  foreign cell, origin and size, every pin shape and the M7 obstructions that leave the reserved
  stripes open. Its first lines say which views it was written from.
- release_1_0_pins.csv: a copy of release 1.0's pin order table (vdcm_decoder_pins.csv).

`make check-dropin` compares the views of the current layout with them.
