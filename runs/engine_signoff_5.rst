Engine: a run spoilt by a rebuild
=================================

The fifth whole run of the engine, on the 0.312 um straps with the kit's vias, ended in SIGNOFF FAIL with 24 checks passed, because size, equiv and the synthesized half of gatesim found no synthesized netlist::

   ERROR size         0 of 1 items passed, 0 s
           error run: files.synth: there is no file build/pdec_engine/1_synth.v

A build of the top started beside it with ``THREADS=6``. The thread count is part of every stage's hash, so that build made the engine again from synthesis while the run read it, and a later edit of the routing hook made its routing stages run once more. The run was set aside, the engine and the top were built again at ``THREADS=8``, and the sixth run judged that build with nothing else running on the level.
