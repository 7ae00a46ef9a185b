// ----------------------------------------------------------------------------
// vtep_scenario.cc : scenario file parser
// ----------------------------------------------------------------------------
#include <fstream>
#include <sstream>
#include <stdexcept>

#include "vtep_model.h"

namespace vtep {

namespace {

struct LineError : std::runtime_error {
  using std::runtime_error::runtime_error;
};

uint64_t number(const std::string& text, uint64_t limit) {
  bool hex = text.size() > 2 && text[0] == '0' && (text[1] == 'x' || text[1] == 'X');
  std::string digits = hex ? text.substr(2) : text;
  if (digits.empty() || digits.size() > (hex ? 16u : 19u)) throw LineError("bad number '" + text + "'");
  uint64_t value = 0;
  for (char c : digits) {
    int digit = c >= '0' && c <= '9' ? c - '0'
              : hex && c >= 'a' && c <= 'f' ? c - 'a' + 10
              : hex && c >= 'A' && c <= 'F' ? c - 'A' + 10 : -1;
    if (digit < 0) throw LineError("bad number '" + text + "'");
    value = value * (hex ? 16 : 10) + uint64_t(digit);
  }
  if (value > limit) throw LineError("number out of range '" + text + "'");
  return value;
}

std::vector<uint8_t> hex_bytes(const std::string& text) {
  if (text.size() % 2) throw LineError("odd hex string length");
  std::vector<uint8_t> out;
  out.reserve(text.size() / 2);
  for (size_t i = 0; i < text.size(); i += 2) {
    int value = 0;
    for (int k = 0; k < 2; ++k) {
      char c = text[i + k];
      int digit = c >= '0' && c <= '9' ? c - '0'
                : c >= 'a' && c <= 'f' ? c - 'a' + 10
                : c >= 'A' && c <= 'F' ? c - 'A' + 10 : -1;
      if (digit < 0) throw LineError("bad hex digit");
      value = value * 16 + digit;
    }
    out.push_back(uint8_t(value));
  }
  if (out.empty()) throw LineError("empty frame");
  return out;
}

int lookup_name(const std::string& name, const char* const* names, int count, const char* what) {
  for (int i = 0; i < count; ++i)
    if (name == names[i]) return i;
  throw LineError(std::string("unknown ") + what + " '" + name + "'");
}

Event parse_line(const std::vector<std::string>& words) {
  Event event;
  const std::string& verb = words[0];
  auto need = [&](size_t low, size_t high) {
    if (words.size() < low || words.size() > high) throw LineError("wrong number of fields");
  };

  if (verb == "net" || verb == "host") {
    need(3, 5);
    event.kind = verb == "net" ? kEventNet : kEventHost;
    event.port = int(number(words[1], 3)) + (verb == "host" ? 4 : 0);
    event.frame.bytes = hex_bytes(words[2]);
    bool seen_er = false, seen_gap = false;
    for (size_t i = 3; i < words.size(); ++i) {
      const std::string& option = words[i];
      if (option.compare(0, 6, "rx_er=") == 0 && !seen_er) {
        event.frame.rx_er_index = int(number(option.substr(6), 65535));
        seen_er = true;
      } else if (option.compare(0, 4, "gap=") == 0 && !seen_gap) {
        event.gap = int(number(option.substr(4), 1000000));
        seen_gap = true;
      } else {
        throw LineError("bad option '" + option + "'");
      }
    }
  } else if (verb == "write") {
    need(3, 3);
    event.kind = kEventWrite;
    event.address = uint16_t(number(words[1], 0xFFFF));
    event.value = uint32_t(number(words[2], 0xFFFFFFFFu));
  } else if (verb == "cmd") {
    need(11, 11);
    static const char* const kOps[] = {"", "insert", "delete", "find", "read_slot",
                                       "clear_slot", "clear", "inject"};
    static const char* const kTables[] = {"endpoint", "bind4", "bind6"};
    event.kind = kEventCmd;
    int op = lookup_name(words[1], kOps + 1, 7, "command") + 1;
    int table = lookup_name(words[2], kTables, 3, "table");
    uint32_t tag = uint32_t(number(words[3], 0xFFFF));
    event.op_word = uint32_t(op) | uint32_t(table) << 4 | tag << 16;
    for (int k = 0; k < 7; ++k) event.data[k] = uint32_t(number(words[4 + k], 0xFFFFFFFFu));
  } else if (verb == "link") {
    need(3, 3);
    event.kind = kEventLink;
    event.port = int(number(words[1], 7));
    if (words[2] != "up" && words[2] != "down") throw LineError("link state must be up or down");
    event.up = words[2] == "up";
  } else if (verb == "sync") {
    need(1, 1);
    event.kind = kEventSync;
  } else if (verb == "expect_reason") {
    need(3, 3);
    event.kind = kEventExpectReason;
    event.port = int(number(words[1], 3));
    int code = reason_code(words[2]);
    event.reason = code >= 0 ? code : int(number(words[2], kReasons - 1));
  } else {
    throw LineError("unknown event '" + verb + "'");
  }
  return event;
}

}  // namespace

std::vector<Event> parse_scenario(const std::string& text, const std::string& name) {
  std::vector<Event> events;
  std::istringstream input(text);
  std::string line;
  int number_of_line = 0;
  while (std::getline(input, line)) {
    ++number_of_line;
    size_t hash = line.find('#');
    if (hash != std::string::npos) line.erase(hash);
    std::istringstream fields(line);
    std::vector<std::string> words;
    for (std::string word; fields >> word;) words.push_back(word);
    if (words.empty()) continue;
    try {
      Event event = parse_line(words);
      event.line = number_of_line;
      events.push_back(std::move(event));
    } catch (const LineError& error) {
      throw std::runtime_error(name + ":" + std::to_string(number_of_line) + ": " + error.what());
    }
  }
  return events;
}

std::vector<Event> read_scenario(const std::string& path) {
  std::ifstream file(path, std::ios::binary);
  if (!file) throw std::runtime_error(path + ": cannot open");
  std::stringstream text;
  text << file.rdbuf();
  return parse_scenario(text.str(), path);
}

Verdict apply_event(Model& model, const Event& event, Result* result) {
  Verdict verdict;
  switch (event.kind) {
    case kEventNet:
      return model.net_frame(event.port, event.frame);
    case kEventHost:
      model.host_frame(event.port, event.frame);
      break;
    case kEventWrite:
      model.write_register(event.address, event.value);
      break;
    case kEventCmd: {
      Result r = model.command(event.data, event.op_word);
      if (result) *result = r;
      break;
    }
    case kEventLink:
      model.set_port_up(event.port, event.up);
      break;
    default:
      break;
  }
  return verdict;
}

}  // namespace vtep
