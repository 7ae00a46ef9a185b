// ----------------------------------------------------------------------------
// fixture.h : endpoints, bindings and event lists shared by tests
// ----------------------------------------------------------------------------
#pragma once

#include <string>
#include <vector>

#include "frames.h"
#include "vtep_model.h"

class EventList {
 public:
  EventList();

  std::vector<vtep::Event> events;
  std::vector<std::string> lines;
  vtep::Model model;                  // tracks placement for slot commands

  void comment(const std::string& text);
  vtep::Verdict add(const vtep::Event& event);
  void expect(int port, int reason);
  void net(int port, const Bytes& frame, int gap = 12, int rx_er = -1);
  void host(int port, const Bytes& frame, int gap = 12, int rx_er = -1);
  void command(int opcode, int table, const vtep::EntryWords& data);
  void write(uint16_t address, uint32_t value) { add(write_event(address, value)); }
  void link(int port, bool up) { add(link_event(port, up)); }
  void sync() { add(sync_event()); }

  std::string text() const;
  int next_tag = 1;
};

// Eight endpoints, two per host port, over both outer families, each with
// one bound workload.
struct World {
  World();
  std::vector<Endpoint> endpoints;
  std::vector<Workload> workloads;

  void install(EventList& list) const;
  Bytes frame(int index, int inner_length, int option_words = -1, uint8_t fill = 0) const;
};

// scenario writers, by file name without suffix
struct ScenarioWriter {
  std::string name;
  std::string description;
  void (*write)(EventList&);
};
std::vector<ScenarioWriter>& scenario_writers();
