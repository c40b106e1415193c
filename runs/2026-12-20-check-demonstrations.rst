The project's checks on bad inputs
==================================

Each check that the project writes was run once on an input made wrong on
purpose, from a copy of a placed database or of the constraints in
``build/flow-scratch/``. Nothing from these runs is kept in the repository.

Floorplan check, slice with its data array turned R90 (``DB=build/flow-scratch/ptw_slice_r90.odb make check-floorplan-slice``
reads the same script)::

    check_floorplan: FAIL u_walk_cache.u_data.g_64x256.u_ram is placed R90, a turn that the macro views do not allow
    check_floorplan: FAIL u_walk_cache.u_data.g_64x256.u_ram has its pins facing west, away from the logic
    check_floorplan: FAIL (2) on build/flow-scratch/ptw_slice_r90.odb

The script exited 1. The same check on a top database with one leaf-cache array
turned R90 failed on the orientation and on 163 cells inside the array's
keep-out, and on a slice database with one scan input left unconnected it failed
on the scan flop that was neither stitched nor tied.

CI flow check, slice constraints with a misspelled port and one delay group
removed::

    ci: constraints matching nothing: 2
    ci: FAIL (2)

The slice also showed seven unconstrained endpoints in that run.
