=====================
Kilsyth-BCM run table
=====================

Every run that decided something is listed below, newest last, with a record
of its own where named. Figures are from the run's own reports. A dash means
that the run did not reach the stage that gives the figure.

============  =======  ===============  =======  =======  =======  ========  ====  ==========  =================
Run           Commit   Stage reached    WNS ns   TNS ns   Hold ns  Overflow  DRC   Area mm2    Record
============  =======  ===============  =======  =======  =======  ========  ====  ==========  =================
synth-l6      91d95bf  synthesis        --       --       --       --        --    0.53 cells  lane_count
synth-l8      91d95bf  synthesis        -1.34    -161.5   --       --        --    0.62 cells  lane_count
synth-l10     91d95bf  synthesis        --       --       --       --        --    0.71 cells  lane_count
route-1       e996318  GDS              -5.47    -35.3    -0.63    0         0     0.85 cells  route_signoff
branch-1-6    e71234a  clock tree       +0.75    0.0      +0.10    --        --    --          sram_clock_branch
route-2       e71234a  final DEF        +0.31    0.0      +0.07    0         0     0.85 cells  route_signoff
route-3       e665dea  final DEF        met      0.0      met      0         0     0.85 cells  route_signoff
route-4       e665dea  final DEF        +0.31    0.0      +0.07    0         0     0.86 cells  route_signoff
route-5       170b4a8  GDS              +0.12    0.0      +0.08    0         0     0.86 cells  route_signoff
route-6       e19fa31  GDS              +0.19    0.0      +0.06    0         0     0.86 cells  route_signoff
route-7       60779ac  GDS              +0.17    0.0      +0.05    1         0     0.86 cells  route_signoff
signoff-1     a12347e  sign-off         +0.17    0.0      +0.05    0         n/f   0.86 cells  first_signoff
route-8       86b8985  GDS              +0.29    0.0      +0.12    0         0     0.87 cells  second_signoff
route-9       ab33107  GDS              +0.42    0.0      +0.12    0         0     0.87 cells  second_signoff
signoff-2     01c26ed  sign-off         +0.39    0.0      +0.06    0         0     0.87 cells  second_signoff
route-10      4dfc100  GDS              +0.46    0.0      +0.12    0         0     0.86 cells  grid_current_density
route-11      3301dd2  final DEF        +0.04    0.0      +0.12    0         0     0.86 cells  eco_rc_corners
route-12      3ee9f15  GDS              +0.26    0.0      +0.13    0         0     0.86 cells  grid_current_density
route-13      cbcf006  GDS              +0.26    0.0      +0.13    0         0     0.86 cells  eco_rc_corners
signoff-3     6ebe744  sign-off         +0.37    0.0      +0.07    0         0     0.86 cells  third_signoff
release-1     34c6616  release          +0.37    0.0      +0.07    0         0     0.86 cells  release_1_0
signoff-4     d47b5ae  sign-off         +0.24    0.0      +0.05    0         0     0.88 cells  fourth_signoff
release-1.1   0900f0e  release          +0.24    0.0      +0.05    0         0     0.88 cells  release_1_1
extra-drc     d47b5ae  extra DRC        --       --       --       --        0     --          release_1_1
ct-A          c0040e8  final DEF        +0.10    0.0      +0.12    0         0     0.89 cells  clock_tree
ct-B          c0040e8  final DEF        +0.19    0.0      +0.09    0         0     0.86 cells  clock_tree
ct-C          c0040e8  final DEF        +0.24    0.0      +0.09    0         0     0.86 cells  clock_tree
ct-D          c0040e8  final DEF        +0.17    0.0      +0.09    0         0     0.86 cells  clock_tree
ct-E          c0040e8  final DEF        +0.32    0.0      +0.10    0         0     0.85 cells  clock_tree
ct-F          c0040e8  final DEF        +0.20    0.0      +0.08    0         0     0.86 cells  clock_tree
ct-G          c0040e8  final DEF        +0.20    0.0      +0.09    0         0     0.86 cells  clock_tree
ct-H          c0040e8  final DEF        +0.20    0.0      +0.09    0         0     0.86 cells  clock_tree
ct-I          c0040e8  final DEF        +0.23    0.0      +0.08    0         0     0.86 cells  clock_tree
ct-J          c0040e8  final DEF        +0.23    0.0      +0.08    0         0     0.86 cells  clock_tree
ct-K          c0040e8  final DEF        +0.15    0.0      +0.09    0         0     0.86 cells  clock_tree
ct-L          c0040e8  final DEF        +0.12    0.0      +0.08    0         0     0.86 cells  clock_tree
ct-M          c0040e8  final DEF        +0.12    0.0      +0.00    0         0     0.85 cells  clock_tree
ct-N          c0040e8  final DEF        +0.42    0.0      +0.00    0         0     0.84 cells  clock_tree
ct-O          ff5d3cd  final DEF        +0.25    0.0      +0.01    0         0     0.85 cells  clock_tree
ct-P          ff5d3cd  final DEF        +0.13    0.0      +0.00    0         0     0.85 cells  clock_tree
ct-P2         ff5d3cd  final DEF        +0.13    0.0      +0.01    0         0     0.85 cells  clock_tree
ct-Q          ff5d3cd  final DEF        +0.12    0.0      -0.00    0         0     0.85 cells  clock_tree
ct-R          ff5d3cd  final DEF        +0.14    0.0      -0.00    0         0     0.85 cells  clock_tree
ct-S1         ff5d3cd  final DEF        +0.17    0.0      +0.00    0         0     0.85 cells  clock_tree
ct-S2         da2b524  final DEF        +0.25    0.0      +0.00    0         0     0.85 cells  clock_tree
ct-T          ff5d3cd  final DEF        +0.10    0.0      +0.00    0         0     0.86 cells  clock_tree
ct-T2         ff5d3cd  final DEF        +0.09    0.0      +0.00    0         0     0.86 cells  clock_tree
signoff-5     da2b524  sign-off         +0.29    0.0      +0.01    0         0     0.85 cells  fifth_signoff
release-1.2   d7f6971  release          +0.29    0.0      +0.01    0         0     0.85 cells  release_1_2
ct3-b22       36de970  final DEF        +0.13    0.0      +0.00    0         0     0.84 cells  clock_tree_1_3
ct3-b25       36de970  final DEF        --       --       --       0         0     --          clock_tree_1_3
signoff-6     36de970  sign-off         n/r      n/r      n/r      0         0     --          clock_tree_1_3
rob-1         26fab14  clock tree       --       --       --       --        --    --          clock_tree_1_3
signoff-7     26fab14  sign-off         +0.17    0.0      +0.05    0         0     0.84 cells  clock_tree_1_3
rob-2         1d48808  clock tree       --       --       --       --        --    --          clock_tree_1_3
signoff-8     0c33640  sign-off         +0.16    0.0      +0.05    0         0     0.84 cells  release_1_3
release-1.3   d7a8511  release          +0.16    0.0      +0.05    0         0     0.84 cells  release_1_3
extra-drc-2   0c33640  extra DRC        --       --       --       --        n/f   --          release_1_3
eco1-try      89628ae  sign-off         +0.16    0.0      +0.05    0         0     0.84 cells  release_1_4
signoff-9     b6f2fb1  sign-off         +0.16    0.0      +0.05    0         0     0.84 cells  release_1_4
eco1-9        b6f2fb1  sign-off         +0.16    0.0      +0.05    0         0     0.84 cells  release_1_4
release-1.4   2d312c4  release          +0.16    0.0      +0.05    0         0     0.84 cells  release_1_4
extra-drc-3   088d706  extra DRC        --       --       --       --        0     --          release_1_4
extra-drc-4   89628ae  extra DRC        --       --       --       --        0     --          release_1_4
g150-start    d64384c  timing only      -0.89    -259.1   met      --        --    --          speed_grade_150
g150-s1       cd6e7f4  global route     +0.08    0.0      -0.03    0         --    --          speed_grade_150
g150-h1       cd6e7f4  final DEF        +0.17    0.0      +0.05    0         0     0.84 cells  speed_grade_150
g150-h2       cd6e7f4  GDS              +0.15    0.0      +0.05    0         0     0.84 cells  speed_grade_150
signoff-10    ece98a8  sign-off         +0.15    0.0      +0.05    0         0     0.84 cells  release_1_5
release-1.5   3e84a76  release          +0.15    0.0      +0.05    0         0     0.84 cells  release_1_5
extra-drc-5   cd6e7f4  extra DRC        --       --       --       --        0     --          release_1_5
rebuild-13    8d9afe5  GDS              +0.16    0.0      +0.05    0         --    0.84 cells  extension_repair
ext-1         a3276e4  GDS              +0.21    0.0      +0.06    0         --    0.84 cells  extension_repair
g150-ext-1    a3276e4  GDS              +0.18    0.0      +0.05    0         --    0.84 cells  extension_repair
signoff-11    f977427  sign-off         +0.21    0.0      +0.06    0         0     0.84 cells  extension_repair
eco1-11       9855267  sign-off         +0.21    0.0      +0.06    0         0     0.84 cells  extension_repair
g150-11       8b989e9  sign-off         +0.14    0.0      +0.05    0         0     0.84 cells  extension_repair
signoff-12    095b6b4  sign-off         +0.16    0.0      +0.05    0         0     0.84 cells  cached_run_extension
eco1-12       095b6b4  sign-off         +0.16    0.0      +0.05    0         0     0.84 cells  cached_run_extension
g150-12       7e5bacd  sign-off         +0.17    0.0      +0.05    0         0     0.84 cells  cached_run_extension
trunk-1       addf3db  global route     --       --       --       0         --    --          cached_run_extension
trunk-2       addf3db  route figures    +0.09    0.0      -0.01    0         0     --          cached_run_extension
extra-drc-12  095b6b4  extra DRC        --       --       --       --        0     --          cached_run_extension
grt-1         671e75b  global route     --       --       --       --        --    --          clock_tree_routing
grt-2         671e75b  global route     --       --       --       --        --    --          clock_tree_routing
grt-3         671e75b  global route     --       --       --       --        --    --          clock_tree_routing
fm-160        671e75b  global route     +0.30    0.0      +0.03    --        --    --          clock_tree_routing
fm-450        671e75b  global route     +0.23    0.0      +0.02    --        --    --          clock_tree_routing
fm-300        671e75b  final DEF        +0.09    0.0      -0.01    0         0     --          clock_tree_routing
cf-1          671e75b  global route     --       --       --       --        --    --          clock_tree_routing
ct-a          671e75b  final DEF        +0.11    0.0      -0.00    0         0     --          clock_tree_routing
ct-b          671e75b  final DEF        +0.10    0.0      +0.01    0         0     --          clock_tree_routing
ct-c          671e75b  final DEF        +0.11    0.0      +0.00    0         0     --          clock_tree_routing
ct-d          671e75b  final DEF        +0.04    0.0      +0.01    0         0     --          clock_tree_routing
ct-e          671e75b  final DEF        +0.11    0.0      +0.01    0         0     --          clock_tree_routing
ct-f          671e75b  final DEF        +0.07    0.0      +0.01    0         0     --          clock_tree_routing
ct-g          671e75b  final DEF        +0.12    0.0      +0.01    0         0     --          clock_tree_routing
g-a           671e75b  final DEF        +0.09    0.0      +0.01    0         0     --          clock_tree_routing
g-b           671e75b  final DEF        +0.09    0.0      +0.00    0         0     --          clock_tree_routing
g-c           671e75b  final DEF        +0.14    0.0      +0.01    0         0     --          clock_tree_routing
signoff-13    de852eb  sign-off         +0.15    0.0      +0.06    0         0     0.84 cells  clock_tree_routing
eco1-13       de852eb  sign-off         +0.15    0.0      +0.06    0         0     0.84 cells  clock_tree_routing
g150-13       de852eb  sign-off         +0.20    0.0      +0.06    0         0     0.84 cells  clock_tree_routing
============  =======  ===============  =======  =======  =======  ========  ====  ==========  =================

The DRC column of signoff-1 reads n/f because its DRC deck had not finished
when the record was written.

Route-8 rebuilt the layout on the frozen RTL, route-9 with the grid's VSS
straps paired with the VDD straps, and signoff-2 judged route-9 with the
project's own fill. The WNS and hold figures of route-8 to route-13 are the
ECO stage's, those of route-1 to route-7 and of the sign-off rows the
command's. The overflow column gives the gcell edges that global routing
left over their free tracks after repair. The router's own count of tracks
over its adjusted capacity was 5,660 on route-9 and 12,438 on route-7, and
the record global_route_overflow reads where it lies and what it means for
detailed routing. The gate-level scan, reset and self-test simulations have
records of their own (scan_reset_gate, self_test_gate), and the fill has one
(fill_density). Route-10 carried the push-pull ``spi_miso`` pad and a strap
pair beside the east ring, route-11 timed the ECO at the sign-off RC
corners, route-12 cut the rails from the core ring and route-13 added the
ECO's setup margin, which changed no wire (its final DEF equals route-12's).
Route-10's ECO figure of +0.46 ns read -0.017 ns in sign-off, and route-11's
+0.04 ns read -0.018 ns. The router's own count after repair on route-12 was
786 tracks over the adjusted capacity on 570 gcell edges. Signoff-3 is the
closing run from a clean checkout, and ``runs/signoff.csv`` held its figures,
as the sign-off command's ``--record`` wrote them. Release-1 is the run of
release 1.0 with the command's release bars, from a clean checkout, and its
figures equal signoff-3's.

Signoff-4 is the closing run of commit d47b5ae from a clean checkout, the
first with spare cells, and ``runs/signoff.csv`` holds its figures.
Release-1.1 is the run of release 1.1 with the command's release bars, from
a clean checkout, and its figures equal signoff-4's. Extra-drc ran the kit's
extra rule decks alone on the GDS of signoff-4, the n-well deck included,
and found no marker.

The rows ct-A to ct-T2 are the trial layouts of the release 1.2 clock tree,
each from the legalized database of the release 1.1 flow to the final DEF
(run record clock_tree). Ct-A to ct-N ran from working copies of the flow on
commit c0040e8, and ct-P to ct-T2 from commit ff5d3cd with the settings that
the record lists given on the make command line. Their WNS and hold figures are the ECO stage's, with
the flow's extraction. From ct-M on, the flow times hold with 0.05 ns of
extra uncertainty (layout notes, section 6.8), so a hold figure near zero
there stands for about +0.05 ns at sign-off. Ct-S2 is the flow of commit
da2b524, and signoff-5 rebuilt the same final DEF from a clean checkout.
Release-1.2 judged the layout of signoff-5 with the command's release bars,
in the same clone after pulling commit d7f6971, and failed on the two power
goals alone, which the release bars do not let stand open.

Ct3-b7 to ct3-b25 are trial layouts of the release 1.3 clock tree from the
legalized database of release 1.2, run from working copies of the flow
that led to commit 36de970 (run record clock_tree_1_3, which lists them
all). Ct3-b25 is the flow of that commit. Signoff-6 failed because its
routed netlist could not be read (n/r: not read), as the record says.

Rob-1 and rob-2 ran the tree stage of the flow on the legalized database of
release 1.0, to see whether the tree reproduces on another placement (run
record clock_tree_1_3, section 5). Signoff-7 rebuilt commit 26fab14 from a
clean checkout and failed on one clock pin's slew at the typical corner and
on the two power rows of the pending list, under which nothing failed any
more. Signoff-8 is the closing run of commit 0c33640 from a clean checkout,
and ``runs/signoff.csv`` holds its figures (release record release_1_3).
Release-1.3 judged the layout of signoff-8 with the command's release bars,
in the same clone after pulling commit d7a8511, and passed.
Extra-drc-2 ran the kit's extra rule decks alone on the GDS of signoff-8.
Five of the six decks found no marker, and the n-well deck had not ended
(n/f) when the run was stopped.
Eco1-try ran the command on the first build of metal revision 1 in the
project's folder, with the frozen bench, which the bench patch had not yet
changed. Its layout checks passed (frozen, slack, electrical, grid, DRC and
LVS among them) and its bench items failed, as the base revision's bench
expects ``STATUS`` bit 5 and 0x07 to read 0. Signoff-9 is the closing run of
commit b6f2fb1 from a clean checkout: it rebuilt release 1.3 and judged it
(signoff-9) and the fix on it (eco1-9), and ``runs/signoff.csv`` holds the
figures of both (release record release_1_4).
Release-1.4 judged the layouts of signoff-9 and eco1-9 with the command's
release bars, in the same clone after pulling commit 2d312c4, and passed
on both levels. Extra-drc-3 ran the kit's extra rule decks alone on the GDS
of a rebuild of release 1.3 from commit 088d706, whose final DEF is
byte-identical to signoff-9's (the base layers of release 1.4),
and all six ended with no marker, the n-well deck after 2 hours 4 minutes.
Extra-drc-4 ran the same decks on the GDS of metal revision 1 from the
project's own build of commit 89628ae, whose final DEF is byte-identical
to eco1-9's. All six ended with no marker, the n-well deck after 2 hours
5 minutes.
G150-start timed release 1.3's routed database at the 150 MHz grade's
period with the grade's constraints and its own sign-off extraction, and
its figures are the slow corner's in ``func`` by the class script, whose
reading is about 0.2 ns more pessimistic than the command's. G150-s1 and
g150-h1 ran the grade's flow with two other tops of the clock tree (the
chip's star, and an H whose channel trunks passed a repeater at the
mouth), set by hand in scratch settings on commit cd6e7f4, and g150-h2 is
that commit's own flow. Their WNS and hold are those of the command's
slack check on the routed layout, and s1's those of the flow at global
routing. Signoff-10 built commit 55392b6 from a clean checkout, where the
grade's sign-off run stopped on its missing design description, and ran
``make signoff`` again in the same clone after pulling commit ece98a8,
which adds that prerequisite and changes no layout input. Its figures
are the grade's (release record release_1_5).
Release-1.5 judged the grade's layout of signoff-10 with the command's
release bars in the same clone after pulling commit 3e84a76 and ended
SIGNOFF FAIL on the five pending rows of the bench's watchdog, which
release bars do not accept. Extra-drc-5 ran the kit's extra rule decks on
the grade's GDS from the project's own build, whose final DEF is
byte-identical to signoff-10's, and all six ended with no marker.

Rebuild-13 built commit 8d9afe5, the last before the repair of the write
extension, on a new machine, and its final DEF was byte-identical to
release 1.3's, so its figures are those of signoff-8. Ext-1 and g150-ext-1
are the project's own builds of the repaired RTL, judged by the command's
slack, electrical, power and IR checks alone. Signoff-11 built commit
f977427 from a clean checkout. The chip's sign-off run was stopped by the
kernel for lack of memory and made again in the same clone, and its row is
that of the repeated run. Eco1-11 and g150-11 are metal revision 1 and the
grade judged again in the same clone after commits 9855267 and 8b989e9
mended the revision's fanout and the grade's clock slew, on which the first
runs of signoff-11 failed (record extension_repair).

Signoff-12 built commit 095b6b4, in which the extension is judged against
every cached run, from a clean checkout. Eco1-12 and g150-12 are metal
revision 1 and the grade judged again in the same clone with the record
renewed, after their first runs failed the record check on their count of
excepted endpoints, and after commit 7e5bacd had added the grade's clock
slew row to the pending list (record cached_run_extension). Trunk-1 is a
trial at global routing on a copy of that build, with a length bound on the
clock trunks that was not kept. Its global route log reads as signoff-12's.
Trunk-2 ran the router's own clock tree repair at the start of the ECO on
the same copy, and its figures are the flow's after the ECO's functional
round. Extra-drc-12 ran the kit's extra rule decks on the GDS of the chip
and the grade of signoff-12.

Grt-1 to grt-3, fm-160, fm-450 and cf-1 routed globally the tree database
of signoff-12, or of a working copy with the free map moved, alone, and
their figures are the flow's at global routing where the flow ran. Fm-300,
ct-a to ct-g and g-a to g-c are layouts from working copies of commit
671e75b with the changes that the record clock_tree_routing lists, and
their WNS and hold figures are the ECO stage's, with hold to the flow's
margin. Signoff-13 built commit de852eb, in which global routing lays the
clock trees first, from a clean checkout, and judged the chip, metal
revision 1 and the grade with the record renewed.
