// ----------------------------------------------------------------------------
// model_dpi.cc : reference model tables for the lookup smoke test
// ----------------------------------------------------------------------------
#include <memory>

#include "svdpi.h"
#include "vtep_model.h"

namespace {

std::unique_ptr<vtep::Model> model;

vtep::EntryWords entry_words(const svBitVecVal* data) {
  vtep::EntryWords words;
  for (int i = 0; i < 7; i++) words[size_t(i)] = data[i];
  return words;
}

}  // namespace

extern "C" void model_reset() {
  model = std::make_unique<vtep::Model>();
  model->reset();
}

// The result is popped at once, so the model's queue never fills.
extern "C" void model_command(const svBitVecVal* data, const svBitVecVal* op_word,
                              svBitVecVal* result) {
  vtep::Result words = model->command(entry_words(data), op_word[0]);
  model->write_register(vtep::kRegResultPop, 0);
  for (int i = 0; i < 9; i++) result[i] = words[size_t(i)];
}

extern "C" int model_bucket(int table, int bank, const svBitVecVal* data) {
  return vtep::bucket_index(table, bank, entry_words(data));
}
