Earlier ECOs
============

These are the scripts, patches and sign-off configurations of the two ECOs
that earlier releases were built with. The mainline does not build, test or
include them: each set runs in a clean checkout of its release commit, where
it lies at the paths its files name (``eco/``, ``flow/``, ``signoff/`` and
``tools/``) and the Makefile includes it.

.. list-table::
   :header-rows: 1

   * - Folder
     - Release and commit
     - What it did
   * - ``release_1_1/`` (with ``tools/eco/release_1_1/``)
     - 1.1, d3bcf52
     - the functional ECO on release 1.0's layout (one relock when a lane
       comes back, no stale kick turn when a lane stops on a turn boundary)
   * - ``release_1_3/``
     - 1.3, 30aac1d
     - the metal-only ECO on release 1.2's layout that added the pilot
       job's flag in a spare cluster, and the equivalence run of release
       1.2's netlist against release 1.1's RTL
