# release 1.3 (issue section 4): the integration steps of the four new levels, a fragment
# that tests/ci_steps.sh sources after its step function and its place steps are
# declared (release 1.0's floorplans give the base its outline, pins and fences). Each
# step is one call of the step function (tests/ci_steps.sh says what its options mean),
# run to its end and counted in the summary line; steps run side by side once the steps
# that they need have passed.
#
# The base, dsp_core_asap7_r13 and dsp_core_ihp_r13 (r13/r13.mk, r13/checks.mk,
# r13/signoff.mk): sign-off's lock and design checks on both configurations, the flow
# through placement with the spares placed and the scan chains stitched (one kit a
# step), sign-off's early checks on the placed layouts, the spare and REV checks, the
# scan chains with the spare flops named, and the equivalence step, all on the placed
# base (STAGE=place).
#
# Times: the --seconds of each step, read from the last CI run's table (build/ci/steps.tsv).
# The base's ASAP7 placement needs the grade's: both makes check release 1.0's ASAP7
# floorplan, whose hash file (inputs.sha256.new) they would write at the same time.

if ! declare -F step > /dev/null; then
  echo "r13/ci_steps.sh: the step function of tests/ci_steps.sh is not defined; source this file from there" >&2
  exit 1
fi

# the base's patched copy (build/r13/src), then sign-off's lock and design checks
step r13_src --seconds 14 make r13-src
step r13_design_asap7 --threads 2 --seconds 6 --needs r13_src \
  signoff run signoff/dsp_core_asap7_r13.toml --only lock,design -j 2 --out build/ci/r13_design_asap7
step r13_design_ihp --threads 2 --seconds 1 --needs r13_src \
  signoff run signoff/dsp_core_ihp_r13.toml --only lock,design -j 2 --out build/ci/r13_design_ihp

# the base's flow through placement (make r13-place, one kit a step): synthesis,
# floorplan, placement with the spare islands placed after the first global placement and
# the chains stitched after them, and the picture, at 8 threads (R13_THREADS)
step r13_place_asap7 --threads 8 --memory 1000 --seconds 39 \
  --needs "r13_src eco1_constraints place_asap7 grade_place" \
  make build/asap7_r13/place/dsp_core.odb build/asap7_r13/place/dsp_core.png
step r13_place_ihp --threads 8 --memory 1500 --seconds 96 --needs "r13_src eco1_constraints place_ihp" \
  make build/ihp_r13/place/dsp_core.odb build/ihp_r13/place/dsp_core.png
step r13_early_asap7 --threads 6 --memory 4500 --seconds 73 --needs r13_place_asap7 \
  signoff run signoff/dsp_core_asap7_r13.toml --early build/asap7_r13/place/dsp_core.def -j 6 \
  --out build/ci/r13_early_asap7
step r13_early_ihp --threads 6 --memory 2500 --seconds 28 --needs r13_place_ihp \
  signoff run signoff/dsp_core_ihp_r13.toml --early build/ihp_r13/place/dsp_core.def -j 6 \
  --out build/ci/r13_early_ihp

# the spare check (count, mix, reach, ties, open outputs, dont_touch) and the REV check
# (16 ties, eight nets, the base's value) on the placed base
step r13_spare_asap7 --threads 4 --seconds 3 --needs r13_place_asap7 make r13-spare-check-asap7 STAGE=place
step r13_spare_ihp --threads 4 --seconds 3 --needs r13_place_ihp make r13-spare-check-ihp STAGE=place
step r13_rev_asap7 --seconds 3 --needs r13_place_asap7 make r13-rev-check-asap7 STAGE=place
step r13_rev_ihp --seconds 4 --needs r13_place_ihp make r13-rev-check-ihp STAGE=place

# the scan chains of the placed netlist with the spare flops named after their ties are
# checked, and the equivalence step against the base's RTL with the spares named first
step r13_chains_asap7 --seconds 3 --needs r13_place_asap7 make r13-scan-chains-asap7 STAGE=place
step r13_chains_ihp --seconds 5 --needs r13_place_ihp make r13-scan-chains-ihp STAGE=place
step r13_equivalence_asap7 --threads 4 --memory 1500 --seconds 9 --needs r13_place_asap7 \
  make r13-equivalence-asap7 STAGE=place
step r13_equivalence_ihp --threads 4 --memory 1500 --seconds 10 --needs r13_place_ihp \
  make r13-equivalence-ihp STAGE=place

# the metal-only change, dsp_core_asap7_r13m and dsp_core_ihp_r13m (r13/change.mk),
# declared by tests/ci_steps.sh's call of this function. The change is made on the base's
# signed-off layout, which CI does not build, and its constraints (r13/change/<kit>.sdc)
# name the spare flop that holds XERR; its early checks read the change's dry run on the
# placed base (make r13-change-edit-place-<kit>: the change's table from the placed base,
# and the edit, in build/r13m/<kit>/edit/place)
r13_change_steps() {
  step r13m_src --seconds 15 make r13-change-src
  step r13m_design_asap7 --threads 2 --seconds 5 --needs r13m_src \
    signoff run signoff/dsp_core_asap7_r13m.toml --only lock,design -j 2 --out build/ci/r13m_design_asap7
  step r13m_design_ihp --threads 2 --seconds 1 --needs r13m_src \
    signoff run signoff/dsp_core_ihp_r13m.toml --only lock,design -j 2 --out build/ci/r13m_design_ihp
  step r13m_edit_place_asap7 --threads 4 --seconds 5 --needs "r13_src r13_place_asap7" \
    make r13-change-edit-place-asap7
  step r13m_early_asap7 --threads 6 --memory 4500 --seconds 81 --needs r13m_edit_place_asap7 \
    signoff run signoff/dsp_core_asap7_r13m.toml --early build/r13m/asap7/edit/place/dsp_core.def -j 6 \
    --out build/ci/r13m_early_asap7
  # left out: the IHP change's dry run and its early checks. The change's table on IHP
  # taps bundle 1's xrd_port[1] through a repair buffer's copy that only the routed base
  # has (the head register itself drives 8 loads, the Liberty's fanout limit); on the
  # placed base every copy is at the limit, so the dry run stops (map_change: every copy
  # of u_buf1.head[103] is at the fanout limit), and CI does not build the routed base.
  # The IHP change is judged by make r13m-signoff on the routed base
}
