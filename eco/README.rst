Release 1.3.1 ECO
=================

These files are kept from release 1.3.1 and take no part in the build or in
CI. They run at commit 4e22bf2 (tag v1.3.1), where ``flow/eco.mk``,
``flow/top_eco.mk``, ``flow/scripts/top_metal_eco.tcl``,
``designs/acl_top_eco.json`` and ``signoff/acl_top_eco.toml`` stand at those
paths instead of under ``eco/``. From release 1.4 the change is part of the
RTL.

Release 1.3.1 changes one function of the strip top. A result with
``res_timeout`` = 1 carries ``res_action`` = 0xFFFF, and ``ID`` reads
0x41434C02. The slice is unchanged. The layout makes the change as a
metal-only ECO on the frozen 1.3 database, where each action register's D
becomes the old D ORed with ``answer & timeout``.

The tree under ``rtl/``, ``tb/``, ``tests/cases/`` and ``model/`` stays the 1.3
design, so that make still rebuilds the frozen database. Every 1.3.1 change of
those folders is held in ``function.patch`` instead:

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``rtl/acl_pkg.sv``
     - ``REVISION`` is 8'h02
   * - ``rtl/top/acl_east_output.sv``
     - a timeout loads all ones into ``res_action``
   * - ``model/acl_model.py``
     - the top's ``TIMEOUT`` result has action 0xFFFF
   * - ``tb/acl_top_tb.sv``
     - timeout action and ``ID`` expectations, the ``timeouts`` test, and
       ``+cases=DIR`` for the case folder
   * - ``tests/cases/timeouts.py``, ``tests/cases/timeouts.txt``
     - a timeout in every slice position, and hits on a rule of action 0xFFFF;
       in a second version, keys that time out in mid-search (collected while
       reading a long level-7 node, or stale at level 2) ahead of keys that
       must still be answered

The slice bench is not patched, because the slice's own result still carries
action 0 on a timeout. The other case files come out of the patched model
unchanged, since a case file codes a timeout by its flag alone.

``make eco-sources`` copies the four folders to ``build/eco/source/`` and
applies the patch there without fuzz. If the patch does not apply, the copy
is removed and make fails. ``designs/acl_top_eco.json`` describes the design
from that copy, with every bench run reading its cases from it.

To change the patch, apply it to the tree, edit, write it again against the
base, and restore the tree::

  patch -p1 -i eco/function.patch
  git add -N tests/cases/timeouts.py tests/cases/timeouts.txt
  git diff -- rtl tb tests/cases model > eco/function.patch
  git reset -q tests/cases/timeouts.py tests/cases/timeouts.txt
  rm tests/cases/timeouts.py tests/cases/timeouts.txt
  git checkout -- rtl tb model
