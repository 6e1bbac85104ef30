# release 1.3 (issue section 4): the integration steps of the four new levels, a fragment
# that tests/ci_steps.sh sources after its step function is defined and after its place
# step, whose release 1.0 floorplans give the base its outline, pins and fences. Each step
# is one call of the step function, run to its end and counted in the summary line.
#
# The base, dsp_core_asap7_r13 and dsp_core_ihp_r13 (r13/r13.mk, r13/checks.mk,
# r13/signoff.mk): sign-off's lock and design checks on both configurations, the flow
# through placement with the spares placed and the scan chains stitched, sign-off's early
# checks on the placed layouts, the spare and REV checks, the scan chains with the spare
# flops named, and the equivalence step, all on the placed base (STAGE=place).
#
# Times on this machine, beside other work (the lead's builds and other helpers on 15
# cores), each step run alone on the working build of commit f549e10:
#   r13_src 15 s (from an empty folder; the bench's case files are most of it);
#   r13_design_asap7 15 s, r13_design_ihp 1 s (at -j 4);
#   r13_place about 3.2 minutes, read from the lead's build at 8 threads, not timed here:
#     ASAP7 synthesis 16 s, floorplan 2 s, placement 13 s, picture 3 s; IHP synthesis
#     67 s, floorplan 2 s, placement 86 s, picture 3 s;
#   r13_early_asap7 128 s, r13_early_ihp 42 s (at -j 4);
#   r13_spare_asap7 1.6 s, r13_spare_ihp 2.9 s, r13_rev_asap7 2.2 s, r13_rev_ihp 4.2 s
#     (their commands, run into a scratch folder);
#   r13_chains_asap7 2 s, r13_chains_ihp 4 s;
#   r13_equivalence_asap7 10 s, r13_equivalence_ihp 11 s (eqcheck at 4 threads).
# About 7.5 minutes in all, on top of about 14 minutes for the steps before (CI of
# commit 737c4aa: 26 steps): over the 20-minute aim by about 1.5 minutes. The change's
# steps below would add about 3.5 minutes more (its early checks as long as the base's).

if ! declare -F step > /dev/null; then
  echo "r13/ci_steps.sh: the step function of tests/ci_steps.sh is not defined; source this file from there" >&2
  exit 1
fi

# the base's patched copy (build/r13/src), then sign-off's lock and design checks
step r13_src make r13-src
step r13_design_asap7 signoff run signoff/dsp_core_asap7_r13.toml --only lock,design -j 8 --out build/ci/r13_design_asap7
step r13_design_ihp signoff run signoff/dsp_core_ihp_r13.toml --only lock,design -j 8 --out build/ci/r13_design_ihp

# the base's flow through placement: synthesis, floorplan, placement with the spare
# islands placed after the first global placement and the chains stitched after them
step r13_place make r13-place
step r13_early_asap7 signoff run signoff/dsp_core_asap7_r13.toml --early build/asap7_r13/place/dsp_core.def \
  --out build/ci/r13_early_asap7
step r13_early_ihp signoff run signoff/dsp_core_ihp_r13.toml --early build/ihp_r13/place/dsp_core.def \
  --out build/ci/r13_early_ihp

# the spare check (count, mix, reach, ties, open outputs, dont_touch) and the REV check
# (16 ties, eight nets, the base's value) on the placed base
step r13_spare_asap7 make r13-spare-check-asap7 STAGE=place
step r13_spare_ihp make r13-spare-check-ihp STAGE=place
step r13_rev_asap7 make r13-rev-check-asap7 STAGE=place
step r13_rev_ihp make r13-rev-check-ihp STAGE=place

# the scan chains of the placed netlist with the spare flops named after their ties are
# checked, and the equivalence step against the base's RTL with the spares named first
step r13_chains_asap7 make r13-scan-chains-asap7 STAGE=place
step r13_chains_ihp make r13-scan-chains-ihp STAGE=place
step r13_equivalence_asap7 make r13-equivalence-asap7 STAGE=place
step r13_equivalence_ihp make r13-equivalence-ihp STAGE=place

# the metal-only change, dsp_core_asap7_r13m and dsp_core_ihp_r13m (r13/change.mk),
# called by tests/ci_steps.sh after the base's steps. The change is made on the base's
# signed-off layout, which CI does not build, and its constraints (r13/change/<kit>.sdc)
# name the spare flop that holds XERR; its early checks read the change's dry run on the
# placed base (make r13-change-edit-place-<kit>: the change's table from the placed base,
# and the edit, in build/r13m/<kit>/edit/place)
r13_change_steps() {
  step r13m_src make r13-change-src
  step r13m_design_asap7 signoff run signoff/dsp_core_asap7_r13m.toml --only lock,design -j 8 \
    --out build/ci/r13m_design_asap7
  step r13m_design_ihp signoff run signoff/dsp_core_ihp_r13m.toml --only lock,design -j 8 \
    --out build/ci/r13m_design_ihp
  step r13m_edit_place_asap7 make r13-change-edit-place-asap7
  step r13m_early_asap7 signoff run signoff/dsp_core_asap7_r13m.toml --early build/r13m/asap7/edit/place/dsp_core.def \
    --out build/ci/r13m_early_asap7
  # left out: the IHP change's dry run and its early checks. The change's table on IHP
  # taps bundle 1's xrd_port[1] through a repair buffer's copy that only the routed base
  # has (the head register itself drives 8 loads, the Liberty's fanout limit); on the
  # placed base every copy is at the limit, so the dry run stops (map_change: every copy
  # of u_buf1.head[103] is at the fanout limit), and CI does not build the routed base.
  # The IHP change is judged by make r13m-signoff on the routed base
}
