Metal-only changes
==================

Release 1.2 (commit ca0ad02) is revision 2 of the top made on release 1.1's layout from six spare
gates of cluster 26, on Metal1 to Metal4 and Via1 to Via3 alone. The specification's *Revision 2*
section describes the change. The present layouts are full-layer layouts of the present RTL and use
none of these files: neither the Makefile nor ``make ci`` reads this folder.

The files are kept as they were at commit ca0ad02, where they run, with the paths that its Makefile
gives them:

.. list-table::
   :header-rows: 1

   * - File here
     - Path at commit ca0ad02
     - What it does there
   * - ``bracken_trk_revision_2.eco``
     - ``eco/bracken_trk_revision_2.eco``
     - the patch: each spare pin untied, broken or connected
   * - ``revision_2/revision.tcl``
     - ``flow/bracken_trk/revision.tcl``
     - applies the patch to a copy of release 1.1's routed top and routes the changed nets
   * - ``revision_2/layout_compare.py``
     - ``scripts/layout_compare.py``
     - lists what the revision changed in the layout against its start
   * - ``revision_2/gds_masks.py``
     - ``scripts/gds_masks.py``
     - compares the masks of the two streams layer by layer
   * - ``revision_2/changed_paths.tcl``
     - ``scripts/changed_paths.tcl``
     - times the paths through the changed nets in every mode and corner

To run them, check out that commit with the repository's history, since its ``make signoff`` first
builds release 1.1 from commit fbd6ea3 as the start::

    git worktree add ../release-1.2 ca0ad02
    cd ../release-1.2 && make -j2 signoff
