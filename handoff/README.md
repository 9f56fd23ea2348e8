# Hoylake-ACQ hand-off views

These are the views of the routed `hoylake_acq` block that a top reads. They
are generated files: `make views` writes them into `build/flow/views/` and
`make handoff` copies them here. Never edit them by hand. Every whole
sign-off run (`make signoff`) builds them again, and its `rebuilt` check
compares each file here with the one just built.

| File | Content |
| --- | --- |
| `hoylake_acq.lef` | abstract: outline, signal pins, `VDD` and `VSS` on the M9 straps, obstructions on M1 to M9 |
| `hoylake_acq_<mode>_<corner>.lib` | timing model of the ports, `func` and `shift` at SS, TT and FF |
| `hoylake_acq_<mode>_<corner>.sdc` | plain constraints that a top reads alone with the model of the same corner and mode |
| `hoylake_acq_pins.txt` | every signal pin with its edge, order, position and layer |

The files come from `make signoff` at commit `1f9005b` on a clean clone
(run R10, Release 1.4: the block laid out again from its RTL). The models
were written one session a corner and mode, from the block's own
extraction, with every pin and net found. The GDS, DEF, SPEF and both netlists are
build products, and their checksums are given in Hoylake-ACQ release notes.
How a top uses the views is described in Hoylake-ACQ
integration, Hand-off views.
