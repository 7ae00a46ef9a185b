// ----------------------------------------------------------------------------
// vtep_parse_dump.cc : network frame fields as the model reads them
// ----------------------------------------------------------------------------
#include <cstdio>
#include <fstream>
#include <stdexcept>
#include <string>

#include "vtep_model.h"

using namespace vtep;

namespace {

std::string hex(uint64_t value, int digits) {
  char text[24];
  std::snprintf(text, sizeof text, "%0*llx", digits, static_cast<unsigned long long>(value));
  return text;
}

std::string hex(const uint8_t* bytes, size_t size) {
  std::string out;
  for (size_t k = 0; k < size; ++k) out += hex(bytes[k], 2);
  return out;
}

std::string number(int64_t value) { return value < 0 ? "-" : std::to_string(value); }

std::string field(int64_t value, int digits) { return value < 0 ? "-" : hex(uint64_t(value), digits); }

const char* end_name(FrameFields::End end) {
  switch (end) {
    case FrameFields::kDone: return "done";
    case FrameFields::kFragment: return "fragment";
    case FrameFields::kPast: return "past";
    case FrameFields::kCut: return "cut";
    case FrameFields::kZero: return "zero";
    default: return "-";
  }
}

// One line a frame, every field as key=value, "-" when not read
void print(const std::string& where, int port, const std::vector<uint8_t>& bytes,
           const FrameFields& f) {
  std::string line = where + " port=" + std::to_string(port);
  line += " outer=" + field(f.outer_type, 4);
  line += " vni=" + field(f.vni, 6);
  line += " tunnel=" + std::to_string(int(f.tunnel));
  line += " S=" + number(f.inner) + " L=" + number(f.length);
  line += " inner=" + field(f.inner_type, 4);
  line += " mac=" + field(f.inner_mac, 12);
  line += " source=" + (f.source.empty() ? "-" : hex(f.source.data(), f.source.size()));
  line += " arp_op=" + number(f.arp_operation);
  line += " arp_sha=" + field(f.arp_sender_mac, 12);
  line += " arp_spa=" + field(f.arp_sender, 8);
  line += " arp_tpa=" + field(f.arp_target, 8);
  line += " walk=" + std::to_string(int(f.walked));
  line += " chain=" + std::string(end_name(f.chain));
  line += " chain_end=" + number(f.chain_end);
  line += " upper=" + number(f.upper);
  std::string fragments;
  for (int offset : f.fragment_offsets) fragments += (fragments.empty() ? "" : ",") + std::to_string(offset);
  line += " fragments=" + (fragments.empty() ? "-" : fragments);
  line += " icmp=" + number(f.icmp_type);
  line += " target=" + (f.target_valid ? hex(f.target.data(), 16) : "-");
  line += " options=" + std::string(end_name(f.options));
  std::string options;
  for (const auto& option : f.option_list) {
    options += (options.empty() ? "" : ",") + std::to_string(option.type) + "/" +
               std::to_string(option.units);
    if (option.address >= 0) options += "/" + hex(uint64_t(option.address), 12);
  }
  line += " option_list=" + (options.empty() ? "-" : options);
  line += " bytes=" + hex(bytes.data(), bytes.size());
  std::printf("%s\n", line.c_str());
}

// The fields do not depend on the tables, so one model serves every frame.
int parse(const std::vector<uint8_t>& bytes, int port, const std::string& where) {
  static Model model;
  FrameFields fields;
  model.record_fields(&fields);
  RxFrame frame;
  frame.bytes = bytes;
  model.net_frame(port, frame);
  print(where, port, bytes, fields);
  return 1;
}

// frame dump of the testbench: "netP HEX" a line
int dump_file(const std::string& path) {
  std::ifstream file(path);
  if (!file) throw std::runtime_error("cannot read " + path);
  std::string line;
  int number = 0, frames = 0;
  while (std::getline(file, line)) {
    ++number;
    std::string where = path + ":" + std::to_string(number);
    size_t space = line.find(' ');
    if (line.size() < 6 || line.compare(0, 3, "net") != 0 || space != 4 || line[3] < '0' ||
        line[3] > '3')
      throw std::runtime_error(where + ": not a network frame line");
    std::string text = line.substr(5);
    if (text.empty() || text.size() % 2)
      throw std::runtime_error(where + ": odd or empty hex string");
    std::vector<uint8_t> bytes;
    for (size_t k = 0; k < text.size(); k += 2) {
      size_t used = 0;
      unsigned long value = std::stoul(text.substr(k, 2), &used, 16);
      if (used != 2) throw std::runtime_error(where + ": bad hex digit");
      bytes.push_back(uint8_t(value));
    }
    frames += parse(bytes, line[3] - '0', where);
  }
  return frames;
}

int scenario_file(const std::string& path) {
  int frames = 0;
  for (const Event& event : read_scenario(path))
    if (event.kind == kEventNet)
      frames += parse(event.frame.bytes, event.port, path + ":" + std::to_string(event.line));
  return frames;
}

}  // namespace

int main(int argc, char** argv) {
  if (argc < 2) {
    std::fprintf(stderr, "usage: vtep_parse_dump FILE.scn|FRAMES.hex ...\n");
    return 2;
  }
  try {
    for (int i = 1; i < argc; ++i) {
      std::string path = argv[i];
      bool scenario = path.size() > 4 && path.compare(path.size() - 4, 4, ".scn") == 0;
      int frames = scenario ? scenario_file(path) : dump_file(path);
      std::fprintf(stderr, "%s: %d frames\n", path.c_str(), frames);
    }
  } catch (const std::exception& error) {
    std::fprintf(stderr, "%s\n", error.what());
    return 1;
  }
  return 0;
}
