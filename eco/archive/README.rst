Archived ECO recipes
====================

Recipes of ECOs or metal changes that the present layouts no longer need.
Neither the build nor CI reads them; each file's header names the commit at
which it runs, with the whole tree checked out at that commit, and the
layout that it was made for.

.. list-table::
   :header-rows: 1

   * - file
     - runs at commit
     - made
   * - ``ire_top_a1_recipe-30404e3.tcl``
     - 30404e3
     - the top's A1 of the release build, on the top laid out at commit
       823dea6
