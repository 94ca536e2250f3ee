Sequencer model: legal lattices
===============================

``make limits`` runs the sequencer model over every lattice with nx, ny and nz
in 2, 4, 8, 16 and even nt from 2 to 16, at 12 and 16 tiles (2 workers, 150 s)::

   largest slice without a bank fault at every nt of 4 or more: 128
   legal lattices with a bank fault at lag 2S+2: 0 of 512
   legal lattices with a lane fault: 0 of 512
   most slots in use: 261
   least bank-word slack: 4 steps
   smallest lag that works for every legal lattice: 2S-1
   slice  256: 168 of 192 runs fault, e.g. 2x8x16x4 at 12 tiles: site 336
               written into slot 256 with 7 readers to come at step 6215
   limits PASS

The first run of the model found that the spinor role ``d mod 3`` of the first
interface specification put two words on one lane from step 27 of every run at
16 tiles, where the tiles of a lane pair start three windows apart. The role is
now ``d / 3``, and the run above has no lane fault. Slices are limited to 128
sites, and the planned lag of 2S+2 rounds has a margin of three rounds.
