// ----------------------------------------------------------------------------
// probe.cpp : named internal signals and reset release watches
// ----------------------------------------------------------------------------
#include "probe.h"

#include "verilated_vpi.h"

Probe::Probe(Sim& sim, const std::string& path) : sim_(sim), path_(path) {
  std::string full = "top.vtep_top." + path;
  handle_ = vpi_handle_by_name(const_cast<PLI_BYTE8*>(full.c_str()), nullptr);
  if (!handle_) sim.fail("no public signal " + full + " in this build");
}

uint32_t Probe::read() const {
  s_vpi_value value;
  value.format = vpiIntVal;
  vpi_get_value(static_cast<vpiHandle>(handle_), &value);
  return uint32_t(value.value.integer);
}

uint64_t Probe::read_wide() const {
  s_vpi_value value;
  value.format = vpiVectorVal;
  vpi_get_value(static_cast<vpiHandle>(handle_), &value);
  int width = vpi_get(vpiSize, static_cast<vpiHandle>(handle_));
  uint64_t bits = uint32_t(value.value.vector[0].aval);
  if (width > 32) bits |= uint64_t(uint32_t(value.value.vector[1].aval)) << 32;
  return bits;
}

void Probe::write(uint32_t value) {
  s_vpi_value put;
  put.format = vpiIntVal;
  put.value.integer = int32_t(value);
  vpi_put_value(static_cast<vpiHandle>(handle_), &put, nullptr, vpiNoDelay);
  sim_.eval_now();
}

ReleaseWatch::ReleaseWatch(Sim& sim, const std::string& path, uint32_t asserted,
                           std::function<void(uint64_t)> action)
    : sim_(sim), probe_(sim, path), asserted_(asserted), action_(std::move(action)) {
  seen_asserted_ = probe_.read() == asserted_;
  sim.add_monitor(this);
}

void ReleaseWatch::after_eval(uint64_t now) {
  if (!armed_) return;
  bool asserted = probe_.read() == asserted_;
  if (asserted) {
    seen_asserted_ = true;
    return;
  }
  if (!seen_asserted_) return;
  armed_ = false;
  released_ = true;
  release_time_ = now;
  if (action_) action_(now);
}
