r29: make ci with three lines
=============================

``.ci/run`` from a clean clone of b5a0a36, with ``env -i`` and an empty
HOME, stopped after 560 s with exit 2, in the compact line::

    mv: cannot stat 'build/eco/src.sha256.new': No such file or directory
    make[2]: *** [Makefile:109: build/eco/src.sha256] Error 1
    make[1]: *** [Makefile:90: ci-compact] Error 2

The three lines of ``make ci`` each hash the release 1.1 sources before they
use the patched copy, and they started together. Each wrote
``build/eco/src.sha256.new``, and the line that renamed it first left the
others with nothing to rename. With two lines the race had never shown.

Fix (3a743fe): each call writes a temporary file named after its process and
renames that over the stamp. Six calls side by side left one stamp and no
stray file. ``make signoff`` runs its steps one after another and was not
affected, so the release run r28 on a48f1d9 stands; ``make ci`` on a48f1d9
keeps the race.

.. list-table::
   :header-rows: 1

   * - commit
     - result
     - time
   * - b5a0a36
     - exit 2, compact line stopped at the source stamp
     - 560 s
   * - 3a743fe
     - exit 0, all three lines
     - 589 s

Both ran with the machine otherwise idle.
